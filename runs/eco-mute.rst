Stream muting ECO (revision ``mute``)
=====================================

Revision ``mute`` adds STREAM_MUTE to the production revision's final database as a functional
ECO. This record covers the stage as built in the development build of 2026-12-23 on top of the
release 1.0 databases (``eco/6_final.odb`` of the release run at fa4545c). It is not a release
run.

Netlist patch
-------------

The RTL patch (``eco/mute/rtl.patch``) is synthesised by the project's synthesis script into
``mute-synth/1_2_yosys.v`` in 2.5 minutes. Yosys then names 1,037 registers of the first
butterfly's delay lines from another alias than in the released synthesis (``line_i[0][100]``
for ``line_i[5][15]``, for example), although that RTL is unchanged. A first ``equiv`` against
that netlist failed on 607 registers whose names had swapped partners. ``flow/register_names.py``
gives each register that is fed by another register through inverters and buffers alone the
name of its place in that chain in the released synthesis, counted from the chain's first
register, whose name is kept. With the released names, ``equiv`` of the production netlist
against the patched synthesis failed only where the function changes (read data bits 7 to 0,
the 32 output data registers and the 25 new registers).

A second rename came from the RTL itself: a commutator output assigned straight from
``read_stream`` took that register's name. The commutator now gives the next block's stream as a
one-hot select, so ``read_stream`` keeps its name.

``flow/eco_patch.py`` lists the 25 new registers and the gates of their D cones from the patched
synthesis. A gate whose function and inputs match a gate of the production netlist, with buffer
chains looked through, reuses that gate's output, which kept the reset logic of both domains and
the test-mode inverter. ``flow/eco_mute.tcl`` adds by hand what changes in existing registers:
an AND with the held bit ahead of each of the 32 output data registers, and the read data of
STREAM_MUTE and of the new ID in bits 7 to 0. It then places, buffers, clocks and stitches the
new cells:

::

   eco_patch: 25 new registers, 83 new gates, 108 new nets
   eco_mute: address[2] is taken from net11100
   eco_mute: 17 clk registers join chain 14 ahead of egress.td_q\[1\]$_SDFF_PN0_
   eco_mute: 8 s_axi_aclk registers join chain 15 ahead of regs.groups\[3\].lanes\[0\].inner_byte\[1\]$_DFF_P_
   eco_mute: 210 new cells, 26.27 um2, 43 repeaters; 79 start nets lose their wires

- New registers start among their unit's registers and new gates at the mean of the pins they
  drive, so that each cone sits beside the register it feeds. Legalisation moves only new cells,
  with every start cell locked and one free site on each side of a new cell.
- A net whose far loads lie over 60 um from its driver gets a chain of BUFx4 repeaters along the
  line, at most 60 um apart. Each MUTE net has three.
- ``address[2]`` comes from its flop's buffered branch (``net11100``, behind ``place11103``), not
  from the inverter's net at 120.0 ps.
- Each new register hangs on the nearest leaf of its own ungated tree (``clknet_leaf_65_clk_regs``
  and ``clknet_1_1__leaf_s_axi_aclk_regs``).

The repair sessions of the ECO stage then ran at the production targets with 5 ps of hold
margin: 31 hold buffers in ``func`` (the worst miss was -44.0 ps at the SI pin of a new register,
on unextracted wires), none in ``shift``, one flavour swap for slew, and no pin over 120 ps.

On the repaired database, before routing, sign-off's ``equiv``, ``structure``, ``crossings`` and
``frozen`` (with the 25 new sinks excepted) passed, and ``scripts/scan_shift_sim.tcl`` passed
through all 16 chains with the 25 new registers (7,377 scan flops).

DRT-1231
--------

The closing trial on the base revision, and the first route of this revision, stopped with
DRT-1231 at scan pins of flops far from any change:

::

   [ERROR DRT-1231] Pin coef_port.coef_read_data\[27\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin sharpen.self_mult_q.b_reg\[0\]$_DFF_P_/SI does not have access point

Both errors came in the 2nd optimisation iteration, not in pin access. The guides of every net
that kept its wires are cleared, but the detailed router still takes up any net with a shape in
a window that holds a violation, and for such a net it finds pins from their shapes. A pin whose
M1 or M2 shape crosses the edge of the window while all its access points lie outside it has no
access point in that window, and the run stops. The first pass left 1,416 violations, most of
them where new cells stand under wires of nets that kept theirs (a scan flop's M2 pin bars under
a neighbour's M2 wire), so the later iterations took up neighbouring nets all over the change,
and each retry found another such pin. With the nets that kept their wires held as special nets,
the router never takes them up, and DRT-1231 did not occur.

A later trial on a copy of the production database with a synthetic change of the same kind
(113 cells, 228 nets, 4 threads) found what fills those windows. Read back, the kept clock nets
break their tree's double-spacing rule (36 nm on M1 to M3) against the rails and neighbours at
about 500 places all over the die, a rule of the router that the first route and sign-off's DRC
accept. Of 575 violations after pass 1, 503 were of that kind, and the error stopped pass 2 at
``coef_port.coef_read_data[27]/SI``, whose M2 bar (x 124.721 to 124.844 um, access point at
124.749) the pass-2 window edge at x 124.830 cuts, next to two violations of
``clknet_0_coef_port.read_clk`` against VDD. With the rule taken off the kept clock nets, pass 0
fell to 574 violations and no DRT-1231 came up to pass 4.

Holding the kept nets needs two more things. The access points stored by the last route stop the
router once their nets are special (DRT-0300 in the trial, and the crash in write-back below),
so the script clears them before routing. A new cell under a held wire is never checked against
it, so the script stops with a list of such cells, or with ``ECO_RELEASE_OVER_CELLS=1`` routes
those nets again. On the synthetic change, with its cells placed clear of held wires, the script
routed the 228 nets to zero violations in 11.5 minutes (442, 44, 19, 10, 10 and 0 by pass),
changed no other net's wires, and gave the same database in three runs. It has not been run on
revision ``mute`` yet.

Incremental route
-----------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Method
     - Result
   * - 1
     - ``flow/eco_route.tcl``: 347 nets open, guides of the other nets cleared, a net at a
       DRT-1231 pin loses its wires for the next session
     - DRT-1231 in sessions 1 and 2; session 3 stopped at 554 violations after 9 iterations
   * - 2
     - ``flow/eco_route_incremental.tcl`` with ``flow/held_wires.tcl`` as at 2e58b7e: every other
       net held as special wires, and the 15 held nets whose M1 or M2 wires
       cross a new cell's shapes lose theirs too (361 nets open)
     - 952, 124, 116, 35 and 23 violations in the first five iterations, then 12 to 25 up to the
       64th; 10 M2 shorts left; the router crashed writing its result
   * - 3
     - as 2, and a held net is also routed again when its M2 wires cross the whole area of a new
       cell, whose pins need those tracks (575 nets open, 228 of them released held nets)
     - 1,539, 133, 104, 11, 5, then 1 to 8 up to the 64th; one M2 short left; the same crash
   * - 4
     - ``make final VARIANT=mute`` at 48281d9: as 3 (``ECO_RELEASE_OVER_CELLS = 1`` in the
       stage's settings), with the access points of held pins cleared before routing, and a
       violation left after the router's 64 iterations hands its nets and every net with a wire
       within N um of it to round N + 1
     - round 1: 1,445, 161, 106, 25, 9, 9, then 1 to 5 up to the 64th, the same M2 short left,
       110 nets handed on; round 2: 377, 58, 44, 1, 1, 0. No held net changed its wires

Attempt 1 was stopped in its third session after 9 iterations at 8 threads (about 25 minutes a
session), since the violations had stayed near 560 for five iterations. Attempt 2 held 56,888
nets unchanged and routed 361 in about 3 minutes an iteration, with DRT-1231 gone, but ended
with 10 shorts on M2, each between a held net and a new one:

::

   violation type: Short
   	srcs: net:regs.groups\[2\].lanes\[0\].inner_gate.enable net:mute_net_15593_
   	bbox = (63.0850, 85.4640) - (63.1310, 85.4820) on Layer M2
   violation type: Short
   	srcs: net:_04690_ net:mute_repeater7_y
   	bbox = (154.6510, 54.8460) - (154.7150, 54.8640) on Layer M2

Eight of them lie around (62.4 to 63.6, 84.2 to 86.5) among the new registers of the register
block, and two at repeaters. A new gate's pins are on M1, and its only way up is a via to M2,
which a held M2 wire above the pin blocks. The check for cells under held wires looks at the
cells' own M1 and M2 shapes, not at the M2 tracks that their pins need. After the last
iteration OpenROAD stopped with a segmentation fault in ``drt::io::Writer::updateDb``, so the
routed state was not written.

Attempt 3 gave up the held nets with M2 wires over any new cell as well, which cleared every
short but one:

::

   violation type: Short
   	srcs: net:ingress.inner_self\[49\] net:mute_net_45208_
   	bbox = (63.6030, 84.0060) - (63.6350, 84.0240) on Layer M2

It crashed again after the last iteration, in ``odb::dbITerm::setAccessPoint`` called from
``drt::io::Writer::updateDbAccessPoints``: the router writes access points back to every pin,
and the held nets' pins are marked special for the run. Both attempts ran from the same repaired
database (the ECO stage of 7d74dcd, 6 minutes at 8 threads up to routing). Attempts 2 and 3
took about 45 and 25 minutes at 8 threads.

Attempts 2 and 3 ended in a fault of the router rather than in its result, so a fourth was made
with that fault removed (c7dbe94, 48281d9). It cleared the stored access points of every pin
before routing, so the write-back no longer crashed, released the held nets over new cells as
attempt 3 did, and handed the violation that the router left after its iterations, with every
net within 1 um of it, to a second round. The violation was the short of attempt 3: the Y pin of
``mute_88816`` (OA211x2, M1 bar at x 63.530 to 63.648 um) stands one site from the inverter
``_46317_``, whose net ``ingress.inner_self[49]`` had its M2 wire and a V2 via over that pin. In
round 2 the router cleared it in 5 iterations with the 110 nets around it free. Round 1 took 18
minutes and round 2 six, at 8 threads, and ``make final VARIANT=mute`` took 37 minutes in all.

Sign-off of that database (``signoff run --record``, stopped after 21 checks) failed where the
router had reported nothing:

- ``routing`` found 155 rule violations: corner spacing on M2 to M4 (122), end-of-line keep-out
  and spacing on M2 and M4 (32), and one metal spacing on M2. In 139 of them one net is a held
  net, whose wires equal the production database's, and the other a routed one; in 16 both nets
  were routed. The router checks a routed wire against the held nets' special wires, but these
  rules were not met against them. The incremental method does not give a clean route here.
- ``lvs`` and ``parasitics``: two nets open, ``_05982_`` and ``_05983_`` (the outputs of ``address[4]``
  and ``address[3]``), which reach ``place11085/A`` and ``place11095/A`` but not the read decode
  gate ``mute_read_low``. ``flow/eco_mute.tcl`` connected its gates to start nets without taking
  those nets' wires away, so they were held. Fixed: every start net that a new gate reads loses
  its wires.
- ``electrical``: 172 pins over 120 ps at SS, worst 217.8 ps at ``mute_repeater18/A``. The eight
  ``stream_mute`` outputs (SDFHx1) each drove the first 60 um to a repeater themselves; the two
  scan enable nets that the new registers joined carried 17 and 8 more loads; ``state[2]`` took
  three more loads; two nets that were routed again over new cells came out longer. The repair
  sessions had not seen any of it, since a new net has no parasitics until it is extracted.
- ``clocks``: clock pin slew 61.5 ps at TT against 60 at ``regs.awready_reg``, on the
  ``s_axi_aclk`` leaf that took all eight new registers of that clock, and ``slack``: hold
  -4.45 ps at FF from ``s_axi_arvalid`` to ``regs.state[3]``, a sink of the same leaf.

Equiv, frozen, structure, crossings, bench, coverage, design, corners, macros, placement, grid,
size, sdc, constrained, exceptions, power and gatesim passed. ``signoff run --only frozen,goals``
on the same database counted 626 nets routed again, against the ceiling of 500 (241 cells
added, 2 resized, none moved). The 106 start nets that had no wires before routing and the 345
held nets released over new cells or around the violation make 451 of them. The other 175 are
traced at the end of this section.

After four attempts the revision is routed as the production revision was: ``mute-route``
patches, repairs and routes every signal net again on new guides (``flow/eco_route.tcl`` with
``ECO_REROUTE_ALL = 1``), and ``mute`` repairs on the extraction of ``mute-route``, as ``eco``
did on ``eco-route``. ``flow/eco_mute.tcl`` now also starts each repeater chain at its driver,
gives the new registers of each clock their own scan enable buffer, hangs at most two new
registers on one clock leaf, and puts a BUFx2 beside a start register whose output gains new
loads. Routing every net again breaks the ceiling of 500 nets routed again, which stays a listed
miss (below). ``flow/eco_route_incremental.tcl`` stays in the history as the method of
attempts 2 to 4, and ``flow/held_wires.tcl`` came back for the metal-only fix of the compact
derivative (``runs/compact-metal.rst``).

Nets counted beyond those opened
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The difference comes from the new nets. The 451 hold only nets of the production database,
while ``frozen`` also counts each net that the change creates once it carries wires. Attempt 4
made 241 of them, the output nets of 210 patch cells and of 31 hold buffers, and 241 new nets
with 385 production nets give the 626. The 451 in turn overstate the production nets by 66, so
the 175 are the 241 new nets less those 66.

The database of attempt 4 is no longer kept, so the stage was run again at 48281d9 up to
routing, from the production revision's final database and the patched synthesis of the release
1.2 build (the RTL patch and the synthesis script are unchanged since 48281d9). It ran the patch,
the repair sessions of both modes, the slew session and the first part of the route script,
which chooses the nets to route. No net was routed. Each step printed what attempt 4 printed:

::

   eco_mute: 210 new cells, 26.27 um2, 43 repeaters; 79 start nets lose their wires
   [INFO RSZ-0032] Inserted 31 hold buffers.
   eco: func: 31 cells new, resized or moved; 60 nets to route
   eco: 347 nets to route, 56888 nets held
   eco: 228 held nets over new cells are routed again: _07320_ net13700 net16134 ...

``signoff run --only frozen,goals`` counted 79 nets routed again on the patched database (210
cells added) and 106 on the repaired one (241 added, 2 resized). A comparison of the DEF nets
with those of the production database finds the same 106 nets without wires, 241 new nets
without wires, and four nets that gained a pin of the read decode but kept their wires
(``_05981_``, ``_05982_``, ``_05983_`` and ``net11100``). Before routing, sign-off counts exactly
the production nets that lost wires. Of the four, ``_05981_`` and ``net11100`` were among the 228
released over new cells, and the other two kept their wires, which gave the two opens.

Round 1 routed the 106, the 241 new nets and the 228 (575 nets). Round 2 took every net with a
wire within 1 um of the last violation (110 nets). With the box of the short above, only 67 nets
that close still had their production wires in round 1, so at least 43 of the 110 had been
routed in round 1 already and are counted twice in the 451. The record's 345 also holds 117 nets
for round 2, seven more than the 110 of the run table. At most 401 production nets (106 + 228 +
67) were therefore routed again, plus any that round 2 released over new cells, against 385
counted. At least 16 of them came back with exactly their production wires, which ``frozen`` does
not count (below). Naming them needs the two routed rounds, which were not run again.

.. list-table::
   :header-rows: 1

   * - Nets of attempt 4
     - Count
     - In the 451
     - In the 626
   * - new nets of the patch (new cells' outputs, repeaters included)
     - 210
     - no
     - yes, once routed
   * - new nets of the hold buffers
     - 31
     - no
     - yes, once routed
   * - production nets without wires before routing (79 from the patch, 27 at hold buffers)
     - 106
     - yes
     - yes
   * - held nets released over new cells in round 1
     - 228
     - yes
     - where the new route differs
   * - nets of round 2 that were still held in round 1 (within 1 um of the violation)
     - 67
     - yes (117 for round 2)
     - where the new route differs
   * - nets of round 2 that round 1 had routed already
     - 43
     - a second time
     - once
   * - production nets that gained a pin and kept their wires
     - 2
     - no
     - no (open)

How ``frozen`` counts was then tried on a copy of the production database with four kinds of
change, each on its own number of nets, so that the one figure shows which kinds count:

.. list-table::
   :header-rows: 1

   * - Change
     - Nets
     - Counted
   * - end of the wire removed, pins kept
     - 5
     - 5
   * - new net with one M2 segment
     - 10
     - 10
   * - new net without wires
     - 20
     - 0
   * - one load pin taken off, wires kept
     - 40
     - 0

``frozen`` gave 15 nets routed again and 32 cells added. A net routed again onto its own wires is
not counted either. ``mute-route`` routed 57,257 nets, and the DEF comparison of its final
database with the production one finds 21,987 production nets with other wires and 263 new nets
(22,250), against sign-off's 22,247. The production revision's full route compares the same way
(22,612 and 72, or 22,684 against 22,681).

From these runs, a metal-only ECO on spare cells is counted as follows:

- A net whose wires are cut counts, in part as well as whole, so a net whose M1 to M5 part is cut
  counts even where its upper wires stay.
- A new net counts once it is routed. In ``compact``, 420 of the 448 spare cell outputs are on no
  net, so each one that is connected makes a new net, as does the new half of a split net.
- A net whose pins change while its wires stay is not counted, but it is then open or shorted, as
  ``_05982_`` and ``_05983_`` were. In a correct layout its wires change too, so every net whose
  connections change counts.
- A released net that comes back onto its own wires is not counted. The nets that a round opens,
  new nets included, are therefore an upper bound on the count.
- A count taken before routing leaves the new nets out (79 and 106 above), so a round is judged by
  sign-off's count on its routed database.

Routed revision
---------------

``make final VARIANT=mute`` at 7959cf6 built both rounds in the development build, on the
release 1.0 production database:

::

   eco_mute: 17 register outputs get an isolation buffer for their new loads
   eco_mute: 17 new clk registers over 130 leaves, at most 2 a leaf
   eco_mute: 8 new s_axi_aclk registers over 2 leaves, at most 4 a leaf
   eco_mute: 229 new cells, 27.72 um2, 43 repeaters; 92 start nets lose their wires
   [INFO RSZ-0032] Inserted 34 hold buffers.                              (mute-route, func; none in shift)
   eco: 57257 nets to route                                               (mute-route)
   [INFO DRT-0199]   Number of violations = 16939, 2321, 1932, 126, 8, 0  (mute-route, 24.5 min at 12 threads)
   worst slack max -3.28 ... 6.82                                         (mute, func SS, before and after)
   eco: 6 drivers swapped to a faster flavour for slew                    (mute)
   eco: 1 cells swapped to a faster flavour for setup                     (mute)

``mute-route`` repaired on the production revision's extraction with 5 ps of hold margin (one
flavour swap and 34 hold buffers in ``func``, nothing in ``shift``, no pin over 120 ps on the
estimated wires) and routed every signal net again. ``mute`` then timed the extraction of
``mute-route``: setup at SS was -3.28 ps and six pins were over 120 ps, which six flavour swaps
of their drivers (``regs.address[4]`` and ``idft.twiddle2.q_sine_mult.sum_reg[15]`` among them)
and one swap for setup mended. It added no cell and changed no wire, so it routed nothing.

Sign-off of the routed revision (``make signoff-revision VARIANT=mute SIGNOFF_FLAGS=--record``)
passed 27 checks, among them ``equiv``, ``frozen``, ``lvs``, ``routing``, ``drc`` (40 of 200
windows), ``slack`` (36 items), ``electrical`` (13 items), ``clocks``, ``ir``, ``power``,
``gatesim``, ``coverage`` and ``mutants``, and wrote the revision's figures to
``runs/signoff.csv``. It failed three:

- ``rebuilt``: the hand-off views were not yet committed when the check ran; ``make
  handoff-commit VARIANT=mute`` then committed them.
- ``rtl``: 279 registers' next states differed and 627 registers on each side had no partner, all
  in the delay lines of the IDFT's first three butterflies (``idft.butterfly1.line_q``,
  ``butterfly2.line_i`` and ``line_q``, ``butterfly3.line_i`` and ``line_q``) and the output
  registers that they feed. The check elaborates the patched RTL itself, and there those
  registers take other aliases of their array elements than in the released netlist, whose names
  the revision keeps for the frozen placement (the same cause as in the netlist patch above).
  ``signoff/mykonos_sfb_mute.toml`` lists them under ``[[retimed]]`` with that reason, so that
  what they feed rests on the check's random runs; ``rtl`` alone then passed (76 s). ``equiv``
  proves every register of the final netlist against the patched synthesis with the released
  names.
- ``goals``: ``nets_rerouted`` 22,247 against 500, the ceiling that stays a listed miss
  (``signoff/pending``). The production revision's full route had counted 22,681.

The project's own scripts passed on the final database: ``check-final`` (SLVT 1.9%),
``report-clocks``, ``check-grid-frozen`` against the production database (53,731 supply shapes
in each, all equal), the scan shift through all 16 chains with the 25 new registers (822
shifts) and the four-state reset on the patched RTL.

With the views committed and the ``[[retimed]]`` entry, ``make signoff-revision VARIANT=mute``
(``signoff run --release``) passed 30 checks, ``rtl``, ``rebuilt`` (14 views) and ``record`` (21
figures equal to ``runs/signoff.csv``) among them, and failed only ``goals`` on
``nets_rerouted``, the row of ``signoff/pending``. With ``--release`` an open row counts as
failed, so its last line reads ``SIGNOFF FAIL mykonos_sfb_mute (not signed off): 30 passed;
failed: goals`` and the target exits non-zero. The own scripts passed again.

Before and after
----------------

The production revision's release sign-off against revision ``mute`` as above; TNS and the named
nets from ``make revision-report`` on each revision's hand-off SPEF, whose worst slack equals
sign-off's in every mode and corner; SLVT and hold-buffer shares from ``make check-final`` and
``make report-clocks``. Written by ``scripts/revision_table.py``, which was seen to stop on a
missing file and on the revision report of ``mute`` given with the sign-off report of ``eco``
(setup WNS 6.8 ps against 11.7 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - eco
     - mute
   * - setup WNS / TNS (ps), func SS
     - +11.7 / 0.0
     - +6.8 / 0.0
   * - setup WNS / TNS (ps), func TT
     - +231.9 / 0.0
     - +229.6 / 0.0
   * - setup WNS / TNS (ps), func FF
     - +299.7 / 0.0
     - +299.3 / 0.0
   * - setup WNS / TNS (ps), shift SS
     - +4407.3 / 0.0
     - +4424.8 / 0.0
   * - setup WNS / TNS (ps), shift TT
     - +4559.7 / 0.0
     - +4578.6 / 0.0
   * - setup WNS / TNS (ps), shift FF
     - +4649.8 / 0.0
     - +4665.4 / 0.0
   * - hold WNS / TNS (ps), func SS
     - +19.9 / 0.0
     - +21.2 / 0.0
   * - hold WNS / TNS (ps), func TT
     - +10.3 / 0.0
     - +9.6 / 0.0
   * - hold WNS / TNS (ps), func FF
     - +2.6 / 0.0
     - +2.8 / 0.0
   * - hold WNS / TNS (ps), shift SS
     - +19.9 / 0.0
     - +21.2 / 0.0
   * - hold WNS / TNS (ps), shift TT
     - +10.3 / 0.0
     - +9.6 / 0.0
   * - hold WNS / TNS (ps), shift FF
     - +2.6 / 0.0
     - +2.8 / 0.0
   * - worst transition, func SS (limit 120 ps)
     - 120.0 ps at place10063/A
     - 119.4 ps at place12794/A
   * - worst transition, func TT (limit 120 ps)
     - 109.7 ps at _76593_/A1
     - 110.6 ps at place12794/A
   * - worst transition, func FF (limit 120 ps)
     - 111.2 ps at _76593_/A1
     - 111.4 ps at place12794/A
   * - worst transition, shift SS (limit 120 ps)
     - 120.0 ps at place10063/A
     - 119.4 ps at place12794/A
   * - worst transition, shift TT (limit 120 ps)
     - 109.7 ps at _76593_/A1
     - 110.6 ps at place12794/A
   * - worst transition, shift FF (limit 120 ps)
     - 111.2 ps at _76593_/A1
     - 111.4 ps at place12794/A
   * - ``address[2]`` nets: worst transition, setup and hold slack (ps), every mode and corner
     - ``_05984_`` from ``regs.address[2]$_DFF_P_/QN`` (3 loads): 60.5, +1029.4, +17.6; ``_15092_`` from ``_56220_/Y`` (15 loads): 120.0, +1065.8, +65.1; ``net11100`` from ``place11103/Y`` (31 loads): 92.2, +1029.4, +86.8; 11 nets further down: 106.5, +1029.4, +101.3
     - ``_05984_`` from ``regs.address[2]$_DFF_P_/QN`` (3 loads): 59.5, +1018.0, +16.0; ``_15092_`` from ``_56220_/Y`` (15 loads): 95.0, +1068.4, +60.5; ``net11100`` from ``place11103/Y`` (32 loads): 100.3, +1018.0, +86.1; 11 nets further down: 106.2, +1018.0, +101.3
   * - MUTE nets (``regs.stream_mute`` outputs and the nets of their repeaters): worst transition, setup and hold slack (ps)
     - (none)
     - 48 nets: 103.5, +162.2, +22.0
   * - cells added, against eco
     - (start)
     - 263
   * - cells resized, against eco
     - (start)
     - 6
   * - cells moved, against eco
     - (start)
     - 0
   * - cells removed, against eco
     - (start)
     - 0
   * - added cell area (um2), against eco
     - (start)
     - 31.19
   * - nets routed again, against eco
     - (start)
     - 22247
   * - cell area (um2)
     - 8134.56
     - 8165.75
   * - SLVT share of logic cells
     - 1.9 % (1110 of 56926)
     - 1.9 % (1112 of 57189)
   * - hold-buffer share of cell area
     - 3.54 % (3897, 287.7 um2)
     - 3.57 % (3931, 291.2 um2)
   * - sign-off verdict
     - PASS
     - FAIL

The ``address[2]`` net at 120.0 ps in the production revision (``_15092_``, behind the SLVT
inverter ``_56220_``) reads 95.0 ps once routed again, and the decode's branch ``net11100`` took
one load (31 to 32). The MUTE rows cover the outputs of the eight ``stream_mute`` registers and
every net down their chains of buffers and inverters (48 nets).

Repeat
------

``make final handoff VARIANT=mute`` ran again at 862e6ca in a fresh clone, on a copy of the
development build with both rounds' results and stamps removed, so that the patched RTL was
applied and synthesised again too. It gave the same violations by pass (16,939 to 0), the same
six flavour swaps, and a netlist and three SPEF files with the checksums of
``handoff/mute/built.txt``; the 14 committed views were byte for byte equal. Only the GDS checksum
differs, at the same size, since the GDS carries its write date.

What was not run
----------------

- ``make signoff`` of the three revisions from a clean checkout (about three and a half hours);
  the figures above are from the development build, which started from the release 1.0
  databases.
