eco-9ff9c92: the ECO rounds again, clock wires held as routed nets (attempt 2)
===============================================================================

The layout of relayout-b73d956 left the production round with 115 routing violations at the
clock wires that it held as special wires, a clock buffer swapped to SLVT, three clock leaves
routed again after register resizes, and transition misses behind cloned drivers
(``runs/relayout-b73d956.rst``). This record holds the development build in which the ECO
scripts were mended and the ECO rounds built again on the same ``base`` and ``compact-route``
layouts:

- 8e9a7d9: no ECO step swaps, sizes or clones a clock-tree cell (``flow/clock_cells.tcl``); a
  register over the transition limit keeps its size and its loads move behind a buffer; new
  cells are legalised clear of the clock wires' M1 and M2 shapes (placement blockages, removed
  after legalisation); long-wire buffers are BUFx12f.
- 9ff9c92: a driver that no larger size clears gets a buffer for its far loads before a clone
  is tried, so the net ahead of it keeps its loads; a net that lost its wires in the functional
  session is left to the next round, because its old extraction had the shift session buffer and
  clone it a second time.
- a1c479a: ``flow/eco_route.tcl`` keeps the clock nets as ordinary routed nets without guides
  instead of special wires (attempt 2 of 3 at keeping them), ends after ten router passes when it
  holds them, and stops on any violation in the router's report that names a signal net.

It was built in the project's home with ``build`` linked to a folder under ``/var/cache``, two
chains under the route lock, and each revision was signed off with ``--record``. It is not a
release run.

``base``
--------

The base round's stamp reads ``flow/eco.tcl`` and ``flow/eco_route.tcl``, so ``base`` was built
again three times in this build (the round repairs nothing and routes no net). Each time its
netlist came out byte for byte that of relayout-b73d956 (sha256 ``424309c7...``), whose sign-off
(SIGNOFF PASS, 30 checks) therefore stands for it. It was not signed off again.

``compact`` and ``compact_metal``
---------------------------------

``compact-reroute`` and ``compact`` were built at 9ff9c92, and ``compact_metal`` and both
sign-offs ran from a second checkout of 9ff9c92 that shares the build folder, because a1c479a
changed ``flow/eco_route.tcl`` after the compact chain had taken its stamps. a1c479a changes
only what a round with ``ECO_HOLD_CLOCKS`` does, which no compact round sets.

- ``compact-reroute`` buffered the far 12 of the 26 loads of ``_57303_`` (the driver of
  ``_15749_``, 153.1 ps in relayout-b73d956), so no long-wire buffer was needed. Its router went
  18036, 2659, 2010, 132, 10, 0 (8 threads).
- The ``compact`` round then left 6 pins at 121.5 ps: the 49 loads of ``net17757`` behind
  ``place17760`` (BUFx10, SLVT), whose wires the full routing round moved. That round swaps
  flavours only, since a resized driver would need routing beside the kept wires.
- Sign-off of ``compact`` (whole run): 28 checks pass and ``electrical`` alone is open (6 pins
  over 120 ps, worst 121.5 ps at FF in both modes). ``report_clocks`` fails: the AXI tree's mean
  is 12.9 ps before the clk tree's at SS (limit 10). Scan shift (16 chains, 814 shifts) and the
  four-state simulation pass.
- ``compact_metal`` round 1: 57 nets routed again (at most 200), no cell added, removed, resized
  or moved, masks M1 to M5 and V1 to V4 changed. Sign-off (whole run) fails ``lvs`` only on its
  pending row, under which nothing fails any more (the short of relayout-b73d956 is gone), and
  has open ``routing`` (21 violations, each between a new wire and a held one), ``drc`` (one
  M3.S.6 and two M4.S.2 markers in 38 windows) and ``electrical``: 8 pins over at SS, worst
  133.6 ps, on net ``_06005_`` of register ``regs.address[10]``, which the patch takes to spare
  gate ``spare_1_3_nand2x1_4``, and compact's 6 pins at FF. ``report_clocks``: 12.5 ps.

=========================================  =================  =================
Figure (sign-off)                          ``compact``        ``compact_metal``
=========================================  =================  =================
Setup WNS func SS / TT / FF (ps)           +5.7 / +227.2      +5.6 / +227.2
                                           / +297.3           / +295.8
Hold WNS func SS / TT / FF (ps)            +18.1 / +13.0      +18.1 / +13.0
                                           / +4.5             / +4.5
Cells, cell area (um2)                     62,183, 8,609.4    62,183, 8,609.4
Power at SS, 80% load (mW)                 69.2               69.2
Static IR drop at SS (worst rail)          1.66% (10.4 mV)    1.66% (10.4 mV)
Clock pin slew at TT (ps)                  36.1               36.1
Nets routed again                                             57
=========================================  =================  =================

``eco``: attempt 2 at keeping the clock wires
---------------------------------------------

``eco-route`` (12 threads) repaired the base revision on its extraction: the functional session
buffered the far loads of ``place14332`` (24) and ``place13346`` (12) and the loads of three
registers over the transition limit (``ppn.current_sample[3]``, ``idft.twiddle2.out_stream[0]``,
``idft.twiddle1.q_cosine_mult.carry_reg[12]``), which keep their size; 63 new cells were
legalised clear of 34,701 clock wire shapes on M1 and M2. The shift session left the four nets
that the functional session had changed to the next round. Every signal net was then routed
again, the 929 clock nets kept as routed nets without guides::

   17244, 2551, 1855, 522, 464, 458, 458, 458, 458, 458   (10 passes)
   eco: 458 violations in the router's count between held clock nets, supply nets and cells
   alone: {Metal Spacing} 458

The first try ran to 64 passes and stood at 458 from the fifth pass to the eighth, when it was
stopped; a1c479a ends such a round after ten passes, and stops it on any violation that names a
signal net, which none did. The stage's own comparison found every clock net's shapes and vias
unchanged. The ``eco`` round then swapped flavours alone (15 drivers for slew, one cell for
hold, 56 flavour steps in ``flow/eco_slew.tcl``) and routed nothing.

Sign-off (whole run, ``--record``), against relayout-b73d956's 115 routing violations, 32 DRC
markers and a swapped clock buffer::

   SIGNOFF FAIL mykonos_sfb_eco (not signed off): 29 passed; failed: electrical

``routing``, ``drc``, ``lvs`` and ``frozen`` (clock tree, cells and placement) pass. The router
did see the clock wires' rules this time, and the 458 in its count are not in sign-off's check
of the same layout. ``electrical`` fails: 41 pins over 120 ps at SS, worst 136.6 ps at
``ingress.held_outer_self[30]$_DFF_P_/SE``, on scan enable nets whose wires the full routing
round moved after the repair had been timed; the last round can only swap flavours. The row
stands in ``signoff/pending``.

``make check-clock-frozen`` compares the DEF segments of every clock net with ``base`` and
fails on 194 of 929::

   check_clock_wires: clk_regs: 4 of 8 segments gone, 4 new
   check_clock_wires: 194 of the 194 differ only in TAPER marks, with the same points and vias;
   0 have other points or vias
   check_clock_wires: FAIL 194 of 929 clock nets have other wires

Each of them is a net with the tree's non-default rule, whose pin segments in ``base`` carry
DEF's TAPER mark (the default rule at the pin), for example ``M2 TAPER ( 100035 50841 ) ( 100176
* )``, and in ``eco`` the same segment without it. The rule ``CTS_NDR_0`` has the default widths
(18 nm on M1 to M3, 24 on M4 and M5) and double spacing, so no shape changed; the router writes
back the wires of the nets that it holds without guides without the mark. The check keeps its
verdict and now counts such nets apart. Writing the held nets' own wires back after routing, as
attempt 1 did with its special wires, is the next step (attempt 3). The fault case still fails
as it must, and ``check-route-report`` passes.

Mean clock arrival at the registers, sign-off, ``eco`` against ``base`` (ps): ``clk`` 286.3
against 286.0 at SS, 216.5 against 216.3 at TT, 177.6 against 177.3 at FF; ``s_axi_aclk`` 278.7
against 277.6, 209.4 against 208.4, 170.9 against 170.1. The shift is 0.2 to 1.2 ps, against
2.3 to 3.5 ps in relayout-b73d956, and stems from the signal wires beside the clock wires.

``report_clocks`` passes (AXI tree 7.5 ps before the clk tree at SS, 6.7 at FF; hold buffers
3.46% of the cell area), and so do ``check_grid_frozen`` and its fault case, the scan shift and
the four-state simulation.

=========================================  ===============  ===============
Figure (sign-off)                          ``base``         ``eco``
                                           (b73d956)
=========================================  ===============  ===============
Setup WNS func SS / TT / FF (ps)           +10.1 / +235.9   +11.1 / +236.6
                                           / +293.6         / +292.6
Hold WNS func SS / TT / FF (ps)            +22.3 / +12.9    +17.9 / +9.6
                                           / +6.2           / +3.2
Cells, cell area (um2)                     57,696, 8,197.3  57,751, 8,203.8
Power at SS, 80% load (mW)                 67.6             67.6
Static IR drop at SS (worst rail)          2.11% (13.3 mV)  2.11% (13.3 mV)
Clock pin slew at TT (ps)                  25.4             25.7
Nets routed again                                           37,165
=========================================  ===============  ===============

``mute``
--------

The muting revision was not built again in this build: its two rounds take over an hour, and
their sign-off another. Its database, figures and pending rows are those of relayout-b73d956,
built on that build's production revision. It carries the mended scripts only once it is built
again on this ``eco``.

Not run or not finished in this build
-------------------------------------

- ``mute`` (above), and the metal rounds 2 and 3 of ``compact_metal``.
- No ``make signoff`` from an empty build folder was run.
