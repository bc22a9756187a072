mykonos-sfb design review
=========================

The plan was reviewed before design work by working concrete cases through it and recomputing its budgets. R1 to R9 are the faults that were shown, and S1 to S3 came from a second reading of the fixed plan. The specification carries every fix. Bench runs are named by their ``+test`` argument, as ``design.json`` lists them, and a case in ``tests/cases/`` is played against the model's expected output by the run that names it. An entry marked not run yet has no result so far.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Groups on subbands 4 to 27 and 30 to 59. With inner weights on every subband inside a group, all 52 data subbands were sharpened, so an impulse on subband 15 leaked into 14 and 16. Guard subbands 3 and 60, outside one group only, had no rule.
     - Only the edges of each active group (inner pair) and the subbands just outside them (outer pair) change. An edge of one group that lies just outside another takes the inner pair, a single guard between two groups takes the outer pair of the lower group index, and every other subband passes unchanged.
     - ``sharpen``: the cases ``sharpen_groups``, ``sharpen_one_group``, ``sharpen_touching``, ``sharpen_band_edges`` and ``sharpen_single_guard`` bit-exact against the model, and seven impulse sets of the testbench's own
   * - R2
     - high
     - Set 1 loaded and selected, set 0 empty or half reloaded. ``rst_n`` alone reset the set pointer to 0, so every later block was filtered with unknown coefficients and no error was raised.
     - Settings and SET_SELECT live in the register block and are reset by ``s_axi_aresetn`` only. A core reset keeps them.
     - ``core_reset``: set 1 selected, traffic, partial load of set 0, ``rst_n`` alone inside a block, the following blocks checked against the testbench's model on set 1
   * - R3
     - medium
     - Commutator writing halves of a block. A back-to-back block wrote word bitrev(k) in the same cycle as the previous block's read of it (k = 2, 14, 35, 47), which relied on the undefined read during write of the register file.
     - A word holds samples ``p`` and ``p + 32`` of one block at address {block parity, p[4:0]}. The read starts 51 cycles after the first write, so no word is read in a cycle that writes it. The latency budget becomes 148.
     - assertion in ``sfb_rf_64x64`` that the addresses differ whenever both enables are high, in every run, with ``workload`` giving back-to-back blocks and gaps of uneven length and ``random`` every gap from 0 to 70 cycles
   * - R4
     - medium
     - After power-up the banks hold X, and the history count multiplied the X by a zero coefficient, which stays X in four-state simulation. ``td_i`` and ``td_q`` were X for the first three blocks of every stream.
     - Bank read data are forced to zero for taps beyond the history count.
     - ``powerup``, run with random initial values so that every unwritten bank word is random, checks blocks 0 to 3 of every stream unmasked. The four-state reset simulation is not written or run yet.
   * - R5
     - medium
     - An asynchronously asserted core reset changed the SLVERR decision inside the setup window of s_axi_aclk flops. A write got SLVERR but landed, or got no response and hung the master.
     - Fully synchronous resets, each synchronised in its own domain and seen by the other domain as a registered level. A coefficient access in flight ends with SLVERR and is written only if the response is OKAY.
     - ``core_reset``: ``rst_n`` swept over 31 cycle offsets around a coefficient write, exactly one response each time, the word changes only on OKAY, and both outcomes reached
   * - R6
     - medium
     - Toggle handshakes between the domains. A core reset alone cleared the done toggle, and the AXI side saw a false edge that ended a pending access OKAY with nothing written or completed the next access at once.
     - Level request and acknowledge pairs that return to idle together. A side abandons a transfer when it sees the other in reset.
     - ``core_reset`` (a write waiting for a gap at full load when ``rst_n`` arrives answers SLVERR) and ``axi_reset`` (a write pending at the AXI reset gets no response and leaves the word unchanged)
   * - R7
     - medium
     - The PPN rounded without saturating. The prototype's magnitudes sum to 38,389 at ``p = 63``, so full-scale blocks with signs that follow the taps gave 38,388, which wrapped to -27,148 on ``td_i``.
     - The PPN rounds and saturates to 16 bits, in one more cycle of the budget.
     - ``saturate``: full-scale blocks through the scaled and the plain prototype, and the ``saturate`` case, whose blocks alternate in sign, against the saturating model
   * - R8
     - medium
     - An s_axi_aclk tree of about 600 flops against a clk tree of about 7,600 flops and 10 macros gave about 90 ps of skew at FF on some 390 settings bits. That needs about 2,500 hold buffers, a third of the 8% limit, all failing again at the ECO's 10 ps outside the room kept for it.
     - The s_axi_aclk tree is built to the insertion delay of the clk tree, and both are reported. ECO room is kept at the macro inputs and the settings entry as well as at the delay lines.
     - ``make report-clocks`` reports the insertion delay of both trees, the skew of the port registers and the hold buffers by endpoint group at SS and FF, one corner per session, and fails when the two trees' means differ by more than 10 ps. A BUFx4 at the root of the s_axi_aclk tree took the difference from -18.2 ps (SS) and -15.2 ps (FF) to -4.0 and -2.7 ps, and the hold buffers from 3,228 to 2,911 (``runs/real-8.rst``).
   * - R9
     - medium
     - The fakeram Liberty gives 1.345 pJ for each clock edge (3.3 mW at 1228.8 MHz, 6.6 mW for the two-clock register file), and sign-off adds the stated macro power on top, so 3 and 4 mW became about 6.3 and 10.6 mW.
     - Flow and sign-off read run-time copies of the macro views without internal power, so the stated figures stand alone.
     - ``make views`` writes the macro Liberty copies and fails if any internal power is left. Sign-off power on the real-7 layout gave 32.4 mW for the macros (the stated 31 mW and their Liberty leakage) of 74.6 mW in all, and the static IR drop after it was 3.69% on VDD (``runs/signoff-real7.rst``). With the grid of commit 54b7789 the first ``make signoff`` measured 74.6 mW and 1.50% on VDD (``runs/signoff-make-b0baa44.rst``).
   * - S1
     - medium
     - An AXI reset alone cleared the history counts, but a block already in the pipeline entered the cleared history afterwards, so later blocks were not zero.
     - Each stream keeps a clear flag, set during the AXI reset and carried by the stream's next block to the PPN, which zeroes the history before that block.
     - ``axi_reset``: the AXI reset lands 10 to 42 cycles after a block of stream 0 starts at full load, and the blocks after it are checked for zero output
   * - S2
     - high
     - The skew between the ``clk`` and ``s_axi_aclk`` ports had no budget, so the settings paths from s_axi_aclk into clk could fail hold on the chip although the block met timing alone.
     - A maximum port skew of 10 ps is an integration requirement. The constraints add it to the uncertainty between the clocks, in the base and in the ECO.
     - ``constraints/mykonos_sfb_func.sdc`` and ``constraints/mykonos_sfb_shift.sdc`` carry the skew. Sign-off timing of the real-8 layout met setup and functional hold with it at every corner (``runs/signoff-real8.rst``). The ECO's constraints and sign-off are not written yet.
   * - S3
     - medium
     - A core reset just after a coefficient write had been performed returned SLVERR although the word was written.
     - The done flag of the coefficient port is not cleared by the core reset and is held until the request falls, so a performed write answers OKAY.
     - ``core_reset``: the sweep of ``rst_n`` around a coefficient write includes resets that arrive after the write was performed, which must answer OKAY

Stream muting
-------------

Revision ``mute`` adds STREAM_MUTE to the production revision as a functional ECO. One review round of the plan for it gave M1 to M6. The bench run ``mute`` is the twelfth run of the patched bench (``eco/mute/tb.patch``), and the sign-off configuration is ``signoff/mykonos_sfb_mute.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - M1
     - high
     - A frozen table like the production revision's fails on the first new flop. ``logic`` allows no new function, ``clock_tree`` compares sinks, and the frozen netlist with scan inserted at synthesis cannot prove a functional change.
     - ``logic`` is not kept and ``equiv`` against the patched synthesis stands in for it. The new sinks are excepted by name with the reason. ``files.synth`` is the patched RTL synthesised without scan, with the released register names, and scan is declared inserted at layout.
     - sign-off of revision ``mute``: ``frozen``, ``equiv`` and ``rtl``
   * - M2
     - high
     - Incremental routing had not converged on this layout. The closing trial stopped on DRT-1231 at scan pins of untouched flops, and the production revision was routed again on every signal net (22,681), 45 times the 500-net ceiling.
     - The cause of DRT-1231 is found and written down before the revision is routed. After three well-founded attempts the revision is routed as the production revision was, and the ceiling stays a listed miss.
     - ``runs/eco-mute.rst``: the DRT-1231 diagnosis, four incremental attempts (the fourth clean to the router at 626 nets, but with 155 rule violations against the held wires at sign-off), violations by pass; sign-off goal ``nets_rerouted``: 22,247 after routing every signal net again, listed in ``signoff/pending``
   * - M3
     - medium
     - Stream 5 muted at full load, AXI reset alone. A block of stream 5 that started before the reset took its bit after MUTE had cleared, so 64 samples of a live signal went out on the branch that was switched off.
     - During an AXI reset and for 148 cycles after it, muting is sticky: a block that takes its bit in that span is muted if its stream's bit was set at any edge since the reset began.
     - ``mute``: MUTE set on stream 5, ``s_axi_aresetn`` alone at 17 offsets inside its blocks, every sample checked against the bench's model with the sticky rule, and an access to STREAM_MUTE in the first cycle after each reset
   * - M4
     - medium
     - Blocks of stream 2 (unmuted) and stream 5 (muted) back to back. The egress inputs still carry stream 2 in the cycle before the first sample of stream 5 reaches the output registers, so a bit held from them takes MUTE[2].
     - The bit is taken from the commutator's read side, which gives the next block's stream one cycle earlier, at edge 146 of the block.
     - ``mute``: streams 2 and 5 back to back in all four orders of muted and unmuted at full load, and writes whose bvalid edge sweeps edges 138 to 156 of a block on both aclk phases, every sample checked
   * - M5
     - medium
     - The MUTE nets run about 180 um from the north-west corner to the east end, and that wire alone gives 107 to 143 ps of transition on M4 or M5, with no cell allowed to move.
     - Repeaters go into free sites along the route, at most 60 um apart, and each net is checked on extraction at SS.
     - sign-off ``electrical`` at 120 ps (worst 119.4 ps at SS, pass); the MUTE nets in the before-and-after table of ``runs/eco-mute.rst`` (worst 103.5 ps)
   * - M6
     - low
     - The new decode needs ``address[2]``, whose net is the worst of the production revision (120.0 ps at SS, driver already SLVT). One more load would give about 123 ps.
     - The decode takes the bit from the flop's buffered branch, not from that net.
     - sign-off ``electrical``; that net's transition in the before-and-after table of ``runs/eco-mute.rst`` (95.0 ps once routed again; the branch ``net11100`` 100.3 ps)


Compact derivative
------------------

Revision ``compact`` lays the released synthesis out anew in a die of the same 99.9 um height and at most 18,000 um2. One review round of the plan for it, with the released base layout's figures, gave C1 to C4. The placement and routing runs are ``runs/compact-place.rst`` and ``runs/compact.rst``, and the sign-off configuration is ``signoff/mykonos_sfb_compact.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - C1
     - high
     - The bank region cannot give the width by narrowing its gaps alone. With 14 um multiplier gaps the west region narrows to 75 um and its density rises by 7 points, and the delay-line zone must hold its IDFT cells above its cap, which pushes them across bank 0 into the gap where hold is fixed at 10 ps.
     - Macros back to back share one halo on their sides without pins, bank 1 meets the coefficient macro's pin strip across its own halo, and the east end gives 0.8 um, so the west region narrows only to 78.9 um. The specification tabulates room, cells and density per region and sizes the delay-line zone's cap (85%, 55.3% at global placement) for its IDFT cells and the production hold buffers. Above 72% in the west, or with overflow there, the outline is reported at risk before detailed routing.
     - ``runs/compact-place.rst``: west region 58.0% at global placement in the layout as built, with the register block seeded (58.7% in the first layout, 51.6% in ``base``), IDFT cells in the bank region 254.5 um2 (285.1 in ``base``), delay-line zone 55.6% against its cap of 55.2%, no global-route overflow on any layer; the region table in ``doc/specification.rst``
   * - C2
     - medium
     - 112 AXI pins spread over the whole north edge put about 65 of them east of the west region and about 32 over macros, so their nets run back 50 to 150 um and the pin blockage moves onto the narrowed gaps.
     - The AXI pins stay over the register block in the west region, in the released order, at 0.672 um.
     - ``make check-floorplan VARIANT=compact`` (also in CI): AXI pins from 4.09 to 78.68 um at 0.672 um, west region to 80.02 um, and the released pin order on every edge; sign-off ``frozen`` (``pin_order``) and the port budgets in ``slack``
   * - C3
     - medium
     - Taking the free width beside the coefficient macro takes its pin side, which faces west into the tap rotation, and moves the 4:1 rotation mux up to 24 um away on a read path with little setup margin. The channel between stacked macros is 13.74 um, not 16 um.
     - At least 2 um of cells stay beside the coefficient macro's pins (its 2.16 um pin strip), and the channel figure is corrected.
     - Setup at SS from the coefficient macro's read data: +339.7 ps placed, against +357.3 ps in ``base`` (``runs/compact-place.rst``, ideal clocks), +248.7 ps routed on sign-off's extraction in the first layout, and +250.4 ps in the signed-off ``compact``, against +321.6 ps in ``base`` (``runs/compact.rst``, ``make revision-report``)
   * - C4
     - low
     - Held to the base floorplan targets, ``compact`` fails the floorplan check on every run, since it starts near 59% in a 1.80:1 outline. Against ``base`` its hold and transition figures are at other targets.
     - The derivative's own figures, 59% and 1.80:1, are stated with their reason, and the floorplan check holds ``compact`` to them. The before-and-after table takes ``eco`` as the reference for hold and transition and ``base`` for area.
     - ``make check-floorplan VARIANT=compact``: 59.0% in 180.04 x 99.90 um, PASS, and its fault case with ``td_valid`` moved fails; the before-and-after table of the signed-off revision with columns ``base``, ``eco`` and ``compact`` in ``runs/compact.rst``, and its summary in the README and ``doc/release-1.2.rst``


Metal-only fix of the compact derivative
----------------------------------------

Revision ``compact_metal`` resets the INNER and OUTER self weights to 1.0 and reads ID 0x5346_4205, as a metal-only change of the routed ``compact`` database on its spare cells. One review round of the plan for it, with the released register block RTL, the spare-cell table and the routing records, gave K1 to K5. The change and its routing rounds are ``runs/compact-metal.rst``, and the sign-off configuration is ``signoff/mykonos_sfb_compact_metal.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - K1
     - high
     - Judged by the router's own count, the route looks clean where sign-off is not: in the muting revision the router reached zero and sign-off found 155 spacing and end-of-line violations, 139 of them between a held and a routed net. A full reroute, the earlier fallback, changes every mask from M2 to M7. The muting revision's ``[frozen]`` count held 175 nets more than its script had opened.
     - Each routing round is judged by sign-off's ``routing`` and ``drc`` checks. Both nets of each violation lose their M1 to M5 wires in the next round, which starts from the round before. After three rounds without a clean route the revision would stay a listed miss. It is never routed again in full. The 175 nets were traced first.
     - ``runs/eco-mute.rst`` (the 175 are the new nets of the change, which ``frozen`` counts once they carry wires); ``runs/compact-metal.rst``, each round with the router's lines, sign-off's findings and the nets released. Three rounds left 24, 32 and 58 violations, so the revision is round 1 and a listed miss in ``signoff/pending``; ``frozen`` counts 56 nets routed again. Round 3's new violations lie at patch rectangles that the router added to 256 unheld nets; the script's own shape comparison does not list patches, which is a listed weakness (``frozen`` and ``goals`` in sign-off count them)
   * - K2
     - medium
     - Spare outputs were left open, so kept M2 wires may cover their pins, and the tie nets are marked do-not-touch, which stops the first disconnect (ODB-0372).
     - ``flow/eco_metal.tcl`` lists, before any change, the M2 tracks over each pin of every chosen spare that no other net blocks, and stops on a pin without one. It clears the do-not-touch mark of each tie net that it frees a pin from.
     - The fix script's log in ``runs/compact-metal.rst`` (every used pin has one to four free tracks); ``lvs`` and ``routing`` in sign-off
   * - K3
     - medium
     - ID 0x5346_4203 sets bit 1, the bit that ``mute`` added, so a driver that tests it would take this revision for one with STREAM_MUTE.
     - The ID is 0x5346_4205, and ``doc/interface.rst`` has one table of the IDs of every revision, which are compared whole.
     - Bench test ``reset_values`` of the ``compact_metal`` bench patch (the ID after each reset and in the first cycle after it); the four-state reset simulation with the new ID
   * - K4
     - medium
     - The ID select is a ten-input decode, about nine two-input cells and 22 changed nets. Each address flop gains a load and a wire, and in the muting revision ``state[2]`` went over 120 ps with three more loads.
     - The decode is ``address[11:2]`` equal to zero without ``state``, from five NAND pairs, two NOR quads, a NAND and a NOR, and one AO22 ORs it into read data bit 2. Each input comes from a buffer that the flop output already drives where there is one, the one with the fewest loads.
     - Transition and slack of each changed path and tapped net on the revision's extraction in ``runs/compact-metal.rst`` (worst 115.4 ps at SS, on the shadow bit of group 2, whose flop has no buffered branch; a first patch that tapped the flops' own outputs reached 132.0 ps and was dropped); sign-off ``electrical``
   * - K5
     - medium
     - The plan both frees every changed net and keeps every shape from V5 up, while signals run up to M7 and the candidate nets span 10 to 20 um.
     - Every candidate net's shapes are listed by layer, the chosen nets have none on V5 or above, the script stops on a net that has, and the router is held to M2 to M5.
     - ``frozen`` with layers V5 to M9 in sign-off; the per-layer listing in ``runs/compact-metal.rst``; the layer comparison of the two GDS (``scripts/mask_diff.py``)
