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

``frozen`` passes, with 55 cells added, 6 moved and 77.1 um2 of cell area added (3% of the base
revision's is 245.9 um2).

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
Cells added, moved; area added (um2)                        55, 6; 77.1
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

Not run or not finished in this build
-------------------------------------

- A whole sign-off of ``mute`` (above), and every step of ``compact_metal`` after its patch.
- No ``make signoff`` from an empty build folder was run, so no release was made.
