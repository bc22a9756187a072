relayout-b73d956: every revision laid out again with the mended AXI reset
=========================================================================

The register block now takes ``s_axi_aresetn`` from the pin as well as from its synchroniser:
the five ready and valid outputs are gated by the pin, and the control state resets at the first
aclk edge that samples it low. That changes the synthesis, so every revision was laid out again
from it. In the same build the production and muting rounds hold the clock nets' wires
(``ECO_HOLD_CLOCKS`` in ``flow/eco_route.tcl``), and sign-off judges the power and the IR drop at
SS, as the limits now say.

This record holds the development build of that layout. It was built in the project's home with
``build`` linked to a folder under ``/var/cache``, one ``make VARIANT=NAME final`` after the
other in two chains (``base``, ``eco``, ``mute`` beside ``compact``, ``compact_metal``) under the
route lock, and each revision was signed off with ``--record`` once it was built. It is not a
release run. ``base`` ends SIGNOFF PASS, and the others miss the targets listed below, which
stand in ``signoff/pending``.

The bench
---------

The locked bench's ``axi_reset`` run holds back a write and a read response while
``s_axi_aresetn`` falls and cuts a W1C of STATUS before its handshake. On the RTL of 0258c16 it
failed in sign-off's ``bench`` check::

   fail run/test=axi_reset: BENCH FAIL axi_reset, cycle 8049: bvalid 1 rvalid 0 while
   s_axi_aresetn is low

With the mended RTL all 15 runs pass, and the patched benches of ``mute`` and ``compact_metal``
pass all 16 (their patches apply with offsets). Mutants: 90% of all and 85% of control mutants
caught in ``base`` and ``compact``, and 80% of control mutants in ``eco`` on the same RTL and
bench (mutant 103 flips between runs as before).

What went wrong in the build
----------------------------

- ``flow/register_seeds.csv`` seeds the compact placement from the base placement, and the
  new base placement moved the register block, so CI's ``seeds-check`` failed. The file was
  generated again (``make register-seeds``, b73d956) and the compact chain started again from
  its placement.
- The base revision's stamp was taken at 13:01, before ``flow/eco_route.tcl`` was finished, so
  the production chain's own make rebuilt it at 14:41. A sign-off started at the same time from a
  second checkout that shares the build folder rebuilt it too, and the two removed each other's
  files. The base revision was built once more alone (its round repairs nothing and routes no
  net, so it ran without the route lock). Its netlist came out byte-identical to the first build.
- ``eco-route`` stopped in its shift session with ``invalid command name "NULL"``: the
  functional session had cloned ``place13346`` and ``place14332`` for transition, the shift
  session tried to clone them again under the same name, and ``dbInst_create`` returned NULL.
  9ce9cc5 gives a second clone the next free name. In this build the log line that reports a
  clone names a wrong load count (``for 12 of 2 loads``), because the naming loop reused a
  variable. 18883ca gives the loop its own, which changes no netlist.
- ``compact_metal``'s patch stopped on ``net16862 has wire on M6``: the buffered branch of
  ``regs.address[2]`` with the fewest loads now has wire above M5, which the change must keep.
  ``flow/eco_metal.tcl`` now takes the branch with the fewest loads among those without wire on
  V5 or above, here the 26-pin output net of the address register itself.

Because ``flow/eco.tcl`` changed after the compact chain had taken its stamps, ``compact_metal``
and the two compact sign-offs ran from a second checkout of the same commit with the earlier
``flow/eco.tcl``. The compact rounds cloned no driver twice, so the two versions act alike
there.

Detailed routing
----------------

::

   base-route       17065 ... 109, 15, 0          (8 threads)
   compact-route    ... 4, 0                       (8 threads)
   compact-reroute  ... 1952, 116, 6, 0            (8 threads)
   eco-route        15340, 2390, 1898, 114, 3, 0   (12 threads, 926 clock nets held)
   mute-route       15504, 2462, 1825, ..., 0      (12 threads, 918 clock nets held)
   compact_metal round 1: 51 nets routed, 61,800 held, 5 violations left by the router

Clock wires held (attempt 1 of 3)
---------------------------------

``eco-route`` kept the wires of all 926 clock nets: each was held as special wires while the
56,899 signal nets were routed, got its own wire back, and the script compared its shapes
before and after. The router ended at 0 violations. Sign-off's ``routing`` check, which runs the
router's checker afresh on the final layout, found 115, every one between a signal net and a
clock net::

   19 Corner Spacing/M2, 73 Corner Spacing/M3, 9 Corner Spacing/M4,
   3 Lef58EolKeepOut/M2, 6 Lef58EolKeepOut/M4, 3 Lef58EolKeepOut/M5, 2 Lef58SpacingEndOfLine/M4
   Corner Spacing/M3: _00045_ and clknet_leaf_0_idft.butterfly3.stage_clk at 59.103 47.994 um

and its deck 32 markers in the 40 windows it checks (26 M3.S.6, 4 M2.S.6, 2 M4.S.2). This is
the fault already seen in the muting revision and in ``compact_metal``: the router does not
apply corner spacing and end-of-line rules against wires that it holds as special wires. The
next attempt must let the router see the clock wires as ordinary routed wires around the
violations, or keep new wires off them.

The project's own comparison of the clock nets' wires with the base revision
(``make check-clock-frozen``, new here) then found three clock nets with other wires::

   check_clock_wires: clknet_2_0__leaf_ppn.select_clk: 34 of 109 segments gone, 32 new
   check_clock_wires: clknet_2_2__leaf_idft.twiddle2.stage_clk: 24 of 95 segments gone, 18 new
   check_clock_wires: clknet_leaf_123_clk_regs: 72 of 141 segments gone, 76 new
   check_clock_wires: FAIL 3 of 929 clock nets have other wires

Those are the three of 929 that the round did not hold, because they had lost their wires
before it: the repair session resized registers on them for transition (SDFHx1 to SDFHx2), and
a net whose pin moves is routed again whole. 926 clock nets kept every wire segment, against 290
of 924 in release 1.2. The same check failed, as it must, on a copy of the base revision with one
clock leaf's wires taken off (``make check-clock-frozen-fault``).

Sign-off's mean clock arrival at the registers is still 2.3 ps later in ``eco`` than in
``base`` for ``clk`` at SS (288.3 against 286.0 ps) and 3.5 ps for ``s_axi_aclk`` (281.1 against
277.6 ps). Release 1.2 moved it by -0.5 ps with every clock wire routed again. The cause of the
new shift was not traced; coupling to the signal wires routed again beside the held clock wires,
the three leaves and the SLVT clock buffer below are the candidates.

Other misses
------------

- ``eco``, ``frozen`` ``clock_tree``: ``flow/eco_slew.tcl`` in the last production round swapped
  the clock buffer ``clkbuf_2_2__f_idft.twiddle1.i_cosine_mult.input_clk`` from BUFx24 LVT to
  SLVT for transition. The script does not leave clock-tree cells alone.
- ``eco``, ``electrical``: 32 pins over 120 ps at SS, worst 129.5 ps at the input of
  ``place13346_clone``. The two sessions split ``place13346``'s loads over three buffers, and
  the net that feeds the three was not repaired.
- ``compact``, ``electrical``: 20 pins over 120 ps at SS, worst 153.1 ps, on the 26 loads of
  register-block net ``_15749_`` behind the long-wire buffer of ``compact-reroute``.
- ``compact_metal``: 37 routing violations and 2 DRC markers beside the new wires (24 and 1
  before), one short between ``metal_shadow_self_outer`` and ``net21832`` in ``lvs``, and the
  transition misses of ``compact``.

Own scripts
-----------

``check_floorplan``, ``scan_shift_sim`` (16 chains, 814 shifts) and ``four_state_reset`` pass on
``base``, ``eco``, ``compact`` and ``compact_metal`` (``mute`` below). ``report_clocks`` passes on ``base`` (the AXI
tree 8.4 ps before the clk tree at SS) and ``eco`` (7.2 ps) and fails on ``compact`` (12.6 ps,
limit 10) and ``compact_metal`` (12.2 ps); hold buffers are 3.40%, 3.46% and 5.39% of the cell
area. ``check_grid_frozen`` passes on ``eco`` and fails, as it must, on its fault case.
``compact_metal``'s mask comparison finds M1 to M5 and V1 to V4 changed and every other layer
equal to ``compact``.

Sign-off
--------

``base`` (whole run): 28 checks passed, and ``crossings`` failed on its configuration, whose
entry for the pin named flops under names that the netlist does not use and the five outputs,
which are no crossing. With the entry mended (9ce9cc5), ``signoff run --only crossings`` on the
same database passes 5 of 5, and a second whole run on it ends::

   SIGNOFF PASS mykonos_sfb: 30 passed; not applicable: frozen, antenna, levels, faults

``eco`` (whole run): frozen, electrical, routing and drc fail, the
rest passes. ``compact`` (whole run): only electrical fails. ``compact_metal`` (whole run): lvs
and electrical fail, routing and drc are open on their rows, and the other 25 checks pass,
``frozen`` with 57 nets routed again and no cell added, removed, resized or moved.

=========================================  ===============  ===============  ===============
Figure (sign-off)                          ``base``         ``eco``          ``compact``
=========================================  ===============  ===============  ===============
Setup WNS func SS / TT / FF (ps)           +10.1 / +235.9   +9.2 / +236.7    +9.5 / +226.7
                                           / +293.6         / +294.1         / +298.6
Hold WNS func SS / TT / FF (ps)            +22.3 / +12.9    +17.8 / +9.6     +18.8 / +12.1
                                           / +6.2           / +4.0           / +2.9
Cells, cell area (um2)                     57,696, 8,197.3  57,751, 8,204.0  62,182, 8,609.2
Power at SS, 80% load (mW)                 67.6             67.6             69.2
Static IR drop at SS (worst rail)          2.11% (13.3 mV)  2.11% (13.3 mV)  1.65% (10.4 mV)
Clock pin slew at TT (ps)                  25.4             25.3             36.1
=========================================  ===============  ===============  ===============

The IR drop is now judged at SS, 0.63 V and 100 C, against 2.5% (15.75 mV), and ``base``,
``eco``, ``mute``, ``compact`` and ``compact_metal`` meet it. Power at SS (67.6 mW in ``base``) is lower
than the 74.6 mW that the release runs gave at TT. Both rest on the
specification's macro power and the typical-only macro views, so they are estimates.

The muting revision
-------------------

``mute-route`` patched the production revision (218 new cells, 26.81 um2, 36 repeaters; 92
start nets lose their wires), held 918 clock nets and routed 57,144 nets to 0 violations in the
router's count. ``mute`` then routed no net. Its sign-off (whole run, ``--record``) passes 25
checks, ``frozen`` among them, and fails five:

- ``routing``: 125 violations at the held clock wires, 6 of them shorts on M2.
- ``lvs``: 4 shorts between held clock leaves and new nets or cells, for example
  ``clknet_2_0__leaf_regs.read_clk`` to ``mute_scan_enable_s_axi_aclk_y`` on M2 at (66.321,
  97.695). New cells were placed in free sites under clock wires that the round then could not
  move.
- ``drc``: 25 markers (21 M3.S.6, 4 M2.S.6) in the 40 windows checked.
- ``electrical``: 11 pins over 120 ps, worst 131.1 ps at ``place13346_clone``, as in ``eco``.
- ``goals``: 98.2 um2 of cells added against 81.34, and 20,139 nets routed again against 500.

``check-clock-frozen`` passes against ``eco``: every clock net keeps its wires except the 11
leaves that take the new registers. Setup +2.4 ps at SS, hold +3.9 ps at FF, IR 2.11% at SS,
67.7 mW. ``check_grid_frozen``, ``report_clocks``, the scan shift (822 shifts) and the four-state
simulation pass.

Not run or not finished in this build
-------------------------------------

- The metal rounds 2 and 3 of ``compact_metal``, since round 1 ends OPEN on its pending rows.
- No ``make signoff`` from an empty build folder was run on this commit.
