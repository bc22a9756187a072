rebuild-8efdff7: every revision from an empty build folder, clock wires kept (attempt 3)
=========================================================================================

The machine that held the build folder of eco-9ff9c92 was replaced, so every revision was built
again from synthesis at 8efdff7 in a new development build. It carries the third attempt at
keeping the clock wires in the production rounds and the wire estimate for new nets in the slew
repair:

- 4236fc9: ``eco-route`` gives the router a copy of each held clock net's wire and attaches the
  net's own wire again after routing, so that DEF's TAPER marks on its pin segments stay. A net
  that the slew repair makes carries an estimate of its wire load (0.173 fF/um over its
  half-perimeter, times the square root of its loads less one over two, at least one), and its
  buffer takes the smallest of BUFx6f, BUFx10, BUFx12f, BUFx16f and BUFx24 that drives it under
  110 ps at SS.
- 0fc8188 and 8efdff7: ``eco-route`` and ``mute-route`` keep the guides of the start layout for
  every net that keeps its wires (``ECO_KEEP_GUIDES``), and only the nets that the repair changed
  get new ones. A held clock net's guides are not kept, since it routes on none.
- 5be06d9 and 13f3f45: ``compact-reroute`` takes the RVT flavour of the delay buffer at the root
  of the ``s_axi_aclk`` tree (``ECO_ACLK_DELAY_MASTER``).
- 8efdff7: ``compact_metal``'s routing rounds have a stamp of their own.

It was built in the project's home with ``build`` linked to an empty folder under ``/var/cache``,
in two chains under the route lock (``base``, ``eco``, ``mute`` beside ``compact``,
``compact_metal``), and each revision was signed off with ``--record`` from a second checkout of
main that shares the build folder. It is not a release run. The sign-offs of ``base``, ``eco``
and ``compact`` ran from a checkout under ``/var/cache``, where the ``lock`` check finds no lock
to compare and reads not applicable. CI's ``lock`` check passed on 8efdff7 in a clean clone
(16 min 29 s, exit 0).

Layout
------

Detailed routing, violations after each pass::

   base-route       17065, 2584, 1869, 109, 15, 0          (8 threads)
   compact-route    17709, 2593, 2041, 82, 8, 4, 4, 0      (8 threads)
   eco-route        17417, 2539, 1786, 529, 460, 458, 458, 458, 458, 458, 458   (12 threads)
   compact-reroute  18036, 2659, 2010, 132, 10, 0          (8 threads)

``base``
--------

The base round repairs nothing and routes no net. The netlist came out byte for byte that of
relayout-b73d956 and eco-9ff9c92 (sha256 ``424309c7...``), and sign-off repeats its figures::

   SIGNOFF PASS mykonos_sfb: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``check_floorplan``, ``report_clocks`` (AXI tree 8.4 ps before the clk tree at SS), the scan
shift (16 chains, 814 shifts) and the four-state simulation pass.

``eco``: attempt 3 at keeping the clock wires
---------------------------------------------

The functional session of ``eco-route`` repaired the same drivers as in eco-9ff9c92, now with
the wire estimate. The far loads of ``place14332`` (24) and ``place13346`` (12) and the loads
of three registers got BUFx6f buffers, and ``place14319``, whose scan-enable net read 136.6 ps
in eco-9ff9c92, went from BUFx10 to BUFx12 as before::

   eco: slew place14332 buffered as slew_buffer1 (BUFx6f_ASAP7_75t_L, 68.1 ps) for 24 loads
   eco: slew place14319 BUFx10_ASAP7_75t_SL to BUFx12_ASAP7_75t_SL
   eco: 63 new or resized cells kept clear of 34701 clock wire shapes
   eco: 56770 nets keep their 458122 guides
   eco: 56896 nets to route
   eco: 929 clock nets keep their wires, without guides
   eco: 929 clock nets have their own wires again
   eco: 458 violations in the router's count between held clock nets, supply nets and cells alone: {Metal Spacing} 458

With the base layout's guides the routed nets took the paths on which the repair had timed
them, and the ``eco`` round found no pin over the limit on the new extraction::

   eco: func: 0 pins over the transition limit

Sign-off's ``electrical`` check passed with the worst pin at 119.7 ps
(``idft.butterfly5.stage_gate.gate/ENA`` at SS), and the whole run failed only on the pending row
of the old miss, under which nothing failed any more::

   SIGNOFF FAIL mykonos_sfb_eco (not signed off): 28 passed; failed: electrical
   pending/* fail nothing fails under the pending row mykonos_sfb_eco:electrical: remove the row

The project's clock-wire comparison passes with every segment and mark of the base layout, and
fails on its fault case as it must::

   check_clock_wires: build/clock_wires/eco/start.def has 929 clock nets, 929 routed
   check_clock_wires: 0 clock nets gone, 0 new, 0 with other pins, 0 with other wires, 0 with new sinks
   check_clock_wires: PASS

Both rows were removed at 7bd0ef1 and ``eco`` was signed off again on the same build::

   SIGNOFF PASS mykonos_sfb_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

``frozen`` passes, with 55 cells added and 6 moved. ``goals`` subtracted the cell area of release
1.0's base revision then and read 77.1 um2 added; against this build's base layout (8,197.28 um2)
the revision adds 6.49 um2 of the 245.91 allowed, as its sign-off at 896217f reads (below).

Mean clock arrival at the registers, sign-off, ``eco`` against ``base`` (ps): ``clk`` 285.7
against 286.0 at SS, 216.0 against 216.3 at TT, 177.1 against 177.3 at FF; ``s_axi_aclk`` 277.8
against 277.6, 208.6 against 208.4, 170.3 against 170.1. The clock wires are those of ``base``,
so the shift of -0.3 to +0.2 ps comes from the signal wires routed again beside them.
``report_clocks`` passes (AXI tree 7.8 ps before the clk tree at SS; hold buffers 3.46% of the
cell area), and so do ``check_grid_frozen`` and its fault case, ``check-route-report``, the scan
shift and the four-state simulation.

=========================================  ===============  ===============
Figure (sign-off)                          ``base``         ``eco``
=========================================  ===============  ===============
Setup WNS func SS / TT / FF (ps)           +10.1 / +235.9   +11.1 / +236.6
                                           / +293.6         / +293.9
Hold WNS func SS / TT / FF (ps)            +22.3 / +12.9    +18.5 / +6.6
                                           / +6.2           / +1.1
Worst transition (ps, limit)               156.0 (160)      119.7 (120)
Cells, cell area (um2)                     57,696, 8,197.3  57,751, 8,203.8
Cells added, moved; area added (um2)                        55, 6; 6.49
Power at SS, 80% load (mW)                 67.6             67.6
Static IR drop at SS (worst rail)          2.11% (13.3 mV)  2.11% (13.3 mV)
Clock pin slew at TT (ps)                  25.4             25.9
Nets routed again                                           36,474
=========================================  ===============  ===============

``mute``
--------

``mute-route`` patched the production revision (25 registers, 79 gates, 104 nets, the registers
on existing clock leaves) and held 918 clock nets as routed nets. Every signal net was routed
again on the production revision's guides::

   eco: 56810 nets keep their 459671 guides
   eco: 57138 nets to route
   eco: 918 clock nets have their own wires again
   eco: 459 violations in the router's count between held clock nets, supply nets and cells alone: {Metal Spacing} 459

The router went 17723, 2580, 1949, 555, 460, 460, 459, 459, 459, 459 (12 threads). The ``mute``
round then read two clock-gate enables over the limit on that extraction and swapped the
flavour of their driver twice, which left them over::

   ppn.g_pair[3].multiply_q.input_gate.gate/ENA  120.00  123.09   -3.09 (VIOLATED)
   ppn.g_pair[2].multiply_q.input_gate.gate/ENA  120.00  121.78   -1.78 (VIOLATED)

The revision was built at 07:40. Its sign-off step ran from a fresh checkout, where
``flow/register_names.py`` had a new date, so make named the patched synthesis again and removed
``mute-route`` to build it anew. It was stopped, and the rule now reads the script through the
patched synthesis's stamp. ``signoff run`` then ran on the built revision from the project's
home without its hand-off views and without the patched bench, which the stopped step had
removed, so every check that runs the bench, and ``rebuilt``, ended in an error::

   SIGNOFF FAIL mykonos_sfb_mute (not signed off): 17 passed; failed: design, bench, coverage,
   mutants, gatesim, routing, power, ir, drc, lvs, rebuilt, goals, record; open: electrical

``routing``, ``drc`` and ``lvs`` found nothing under their pending rows (125 violations, 25
markers and 4 shorts in relayout-b73d956), which were removed. ``frozen`` passes with the 25 new
sinks. ``electrical`` reads the two pins above (123.1 ps at SS), and ``goals`` 28,061 nets routed
again against 500 and 97.4 um2 of cells added against 81.34. Setup WNS at SS is +11.0 ps, and
hold WNS +18.3 / +10.0 / +3.2 ps at SS / TT / FF. Power and IR drop were not measured.

``compact``
-----------

``compact-reroute`` swapped the delay buffer at the AXI tree's root to RVT, buffered the far 12
of the 26 loads of ``_57303_`` and, in the shift session, put one long-wire buffer on
``_15749_`` (47.1 um from driver to loads)::

   eco: aclk_tree_delay19594 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R
   eco: slew _57303_ buffered as slew_buffer1 (BUFx6f_ASAP7_75t_L, 51.8 ps) for 12 loads
   eco: slew _15749_, 47.1 um from driver to loads, 1 buffers

After the full routing round the ``compact`` round again found the 49 loads of ``net17757``
behind ``place17760`` (BUFx10, SLVT) over the limit, and swapped flavours alone::

   eco: func: 6 pins over the transition limit
   _84561_/A1                            120.00  121.46   -1.46 (VIOLATED)

Sign-off (whole run)::

   SIGNOFF OPEN mykonos_sfb_compact (not signed off): 28 passed; open: electrical
   slew/func/FF fail 6 pins over; worst _84561_/A1 0.1215 ns (at most 0.12)

The same pins read 119.6 ps at SS. The miss stands in ``signoff/pending``. With the RVT delay
buffer the AXI tree's mean is 1.5 ps after the clk tree's at SS and 6.2 ps before it at FF, so
``report_clocks`` passes (12.9 ps before at SS in eco-9ff9c92). Scan shift and the four-state
simulation pass.

``compact_metal``
-----------------

The metal patch applied to the new ``compact`` database as before. Routing round 1, which now
holds every other net as a routed net without guides (``ECO_HOLD`` unguided, 1da9b02), took the
route lock at 07:23 and stood in its first pass after 11 minutes::

   eco_metal_route: 51 nets to route, 61801 nets held
   eco_metal_route: 61801 nets keep their wires without guides
       Completing 60% with 477 violations.

The round may run ten passes, and the muting revision's last round waited behind it for the
route lock, so the round was stopped to let ``mute`` finish within the session. ``compact_metal``
was therefore not built in this build, and its pending rows keep the figures of eco-9ff9c92,
which held the other nets as special wires. Whether the unguided rounds converge is open.

Second session: ``mute`` and ``compact_metal`` built and signed off, added area against the start layouts
-----------------------------------------------------------------------------------------------------------

The development build survived, so the session went on from it. The goals that measure the area
added by the two ECOs subtracted the cell areas of release 1.0 (8,126.63 um2 for ``base`` and
8,134.56 for ``eco``), while this build's ``base`` has 57,696 cells and 8,197.28 um2. The locked
production limits copied in at 896217f subtract 8,197.28 um2 and bound moved cells by 1,153. The
muting revision's configuration now subtracts ``start_cell_area``, which ``make
signoff-revision`` measures on the production revision's routed database with
``flow/cell_area.tcl`` (every instance but macros, taps, fillers and decaps, which equals
sign-off's ``cell_area_um2``: 8,197.28424, 8,203.77234 and 8,231.91174 um2 on ``base``, ``eco``
and ``mute``), and bounds the difference by 1% of it. Run without the measurement, the goals
cannot be computed and fail::

   error added_cell_area_um2: 'cell_area_um2 - ': invalid syntax (<unknown>, line 1)
   error added_cell_area_pct: '100 * (cell_area_um2 - ) / ': invalid syntax (<unknown>, line 1)

``eco`` was signed off again at 896217f on the same build (from a checkout under ``/work``, so
the ``lock`` check ran and passed)::

   SIGNOFF PASS mykonos_sfb_eco: 30 passed; not applicable: antenna, levels, faults, record

``goals`` reads 6.49 um2 added (of 245.91) and 6 cells moved (of 1,153). Control mutants caught
read 85% in this run (80% at 7bd0ef1), on the same RTL and bench.

``make VARIANT=mute final`` at 896217f named the patched synthesis again (its stamp now reads
``flow/register_names.py``), with the same netlist, and built ``mute-route`` and ``mute`` again.
The router went 17723, 2580, 1949, 555, 460, 460, 459, 459, 459, 459 (12 threads), as in the
first build of it, and the ``mute`` round left the same two clock-gate enables over the limit
after two flavour steps of their driver ``_57490_`` (INVx2). Sign-off at 896217f failed on the
pending row of added cell area alone, under which nothing failed any more; with the row removed,
at 6434434::

   SIGNOFF OPEN mykonos_sfb_mute (not signed off): 28 passed; open: electrical, goals
   slew/func/SS fail 2 pins over; worst ppn.g_pair[3].multiply_q.input_gate.gate/ENA 0.1231 ns
   nets_rerouted fail 28061 (at most 500)

The bench runs (``axi_reset`` and ``mute`` among them) pass, with 99.4% of lines, 98.5% of
branches, 90% of all and 85% of control mutants caught. ``check-grid-frozen``,
``check-clock-frozen`` (929 clock nets, 11 of them with new sinks and the wires to them, no
other wire changed), ``report_clocks`` (AXI tree 7.7 ps before the clk tree at SS, hold buffers
3.46%), the scan shift and the four-state simulation pass.

``compact_metal``'s first routing round at 896217f held every other net as a routed net without
guides (``ECO_HOLD`` unguided). The router went 748, 510 and then stopped in its third pass::

   [ERROR DRT-1231] Pin regs.arready_reg$_SDFFE_PP0P_/SI does not have access point
   [ERROR DRT-1231] Pin idft.twiddle2.q_cosine_mult.carry_reg\[34\]$_DFF_P_/D does not have access point

Both pins belong to held nets, which have no guides. At 6434434 rounds 1 and 2 hold the other
nets as special wires again, as in eco-9ff9c92, and the unguided mode stays in
``flow/eco_metal_route.tcl`` unused. Round 1 routed the 51 nets in four passes (237, 30, 12, 0)
and sign-off's ``routing`` and ``drc`` found what they found in eco-9ff9c92: 21 violations
between new and held wires and three markers. With the pending rows standing, the round ended
OPEN and was taken, so rounds 2 and 3 did not run. Sign-off at 6434434::

   SIGNOFF OPEN mykonos_sfb_compact_metal (not signed off): 27 passed; open: routing, drc, electrical
   slew/func/SS fail 8 pins over; worst spare_1_3_nand2x1_4/A 0.1336 ns (at most 0.12)
   slew/func/FF fail 6 pins over; worst _84561_/A1 0.1215 ns (at most 0.12)

The SS pins are the loads of ``_06005_``, driven by ``regs.address[10]``'s QN, which the patch
takes to ``spare_1_3_nand2x1_4``. ``lvs`` passes, so its old pending row stays gone. The AXI
tree reads 1.9 ps after the clk tree at SS on the compact layout with the RVT delay buffer, so
``report_clocks`` passes and the pending row of it was removed. The patch changes masks M1 to M5
and V1 to V4 (``make mask-report``), 57 nets are routed again and no cell is added, removed,
resized or moved. Scan shift and the four-state simulation pass.

=========================================  ===============  ===============  ===============
Figure (sign-off)                          ``eco``          ``mute``         ``compact_metal``
=========================================  ===============  ===============  ===============
Setup WNS func SS / TT / FF (ps)           +11.1 / +236.6   +11.0 / +237.6   +5.6 / +227.2
                                           / +293.9         / +292.4         / +295.8
Hold WNS func SS / TT / FF (ps)            +18.5 / +6.6     +18.3 / +10.0    +18.1 / +13.0
                                           / +1.1           / +3.2           / +4.5
Worst transition (ps, limit 120)           119.7            123.1            133.6 (SS)
Cells, cell area (um2)                     57,751, 8,203.8  57,982, 8,231.9  62,183, 8,609.4
Start layout's cell area (um2)             8,197.3          8,203.8          8,609.4
Area added (um2, bound)                    6.49 (245.91)    28.14 (82.04)    0 cells added
Cells added, moved                         55, 6            231, 0           0, 0
Nets routed again (bound)                  36,474 (none)    28,061 (500)     57 (200)
Power at SS, 80% load (mW)                 67.6             67.7             69.2
Static IR drop at SS (worst rail)          2.11% (13.3 mV)  2.11% (13.3 mV)  1.66% (10.4 mV)
Clock pin slew at TT (ps)                  25.9             30.3             36.1
=========================================  ===============  ===============  ===============

Not run or not finished in this build
-------------------------------------

- Rounds 2 and 3 of ``compact_metal`` did not run, since round 1 ended OPEN on its pending rows.
- No ``make signoff`` from an empty build folder was run, so no release was made.
