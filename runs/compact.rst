Compact derivative: detailed routing, ECO rounds and sign-off
=============================================================

The routing and closing runs of revision ``compact`` at 734be71 and after, on the global-routed
layout of ``runs/compact-place.rst``, at 8 threads. The development build kept the released
revisions' build folder, so ``base`` and ``eco`` were not built again here. The sections up to
"Before and after" are the first layout; the second layout, with the register block seeded
(afdfa96 and after), is in "Second layout" below.

Detailed routing
----------------

Detailed routing of ``compact-route`` took 44 min 8 s and ended clean, with about the same
violation sequence as the released layout (16,878, 2,570, 2,064, 105, 4, 0)::

   [INFO DRT-0199]   Number of violations = 18699.
   [INFO DRT-0199]   Number of violations = 2705.
   [INFO DRT-0199]   Number of violations = 1991.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

ECO stage
---------

On sign-off's extraction of the routed layout the production targets were met except for
transition: setup +2.54 ps and hold +4.51 ps at the worst corner in one session, and 44 pins
over 120 ps at SS, the worst being ``s_axi_rdata[26]`` at 166.5 ps and the D pin of
``ingress.out_weight_nb[10]`` at 158.1 ps. Flavour swaps, larger sizes and one cloned driver
mended all but four nets:

::

   ingress.out_weight_nb[10]$_DFF_P_/D   120.00  158.12  -38.12 (VIOLATED)
   s_axi_rdata[31]                       120.00  126.05   -6.05 (VIOLATED)
   s_axi_rdata[28]                       120.00  123.43   -3.43 (VIOLATED)
   s_axi_rdata[27]                       120.00  121.78   -1.78 (VIOLATED)

The cause is in the placement. The mux of ``weight_nb[10]`` (``_55759_``) and its buffer
(``place14199``) sit at the east edge (x = 178 um), 131 um from the ingress register that reads
them, and the last buffers of the coefficient read data on ``s_axi_rdata[26:31]`` sit beside the
coefficient macro at x = 144 um, 70 um from their pins. In the released layout the same mux sits
at x = 83.5 um. Global placement pushed most of the register block's settings registers and
their muxes out of the denser west region towards the east end (``runs/compact-place.rst``).
Such a net is too long for any driver, and the ECO stage had no step for it, since its clones
need four loads and its slew list leaves out ports. ``ECO_SPLIT_WIRES`` (compact only) adds one:
a net still over the limit takes a buffer every 45 um along the way from its driver to the
middle of its loads, with output ports counted as loads. It put two buffers on the weight net
and one on each of the three AXI nets.

The first ECO round routed only the 16 nets that changed, as the base revision's ECO does. The
router's first pass left 689 violations and the next two 502 and 498, nearly all spacing on
M1 (149) and M2 (345), which did not fall::

   [INFO DRT-0199]   Number of violations = 502.
   Viol/Layer          M1     M2     V3     V5
   CutSpcTbl            0      0      1      4
   Metal Spacing      149    345      0      0

With each pass taking 3.5 min over the whole die and 64 passes allowed, we stopped the session
and did not trace the violations to their cells. The likeliest cause is the one met in the muting
revision: the new and resized cells stand under wires of untouched nets, whose guides the stage
clears, so the router cannot move those wires. The round now routes every signal net again, as
the production revision's first round does (``compact-reroute``), and a second round
(``compact``) mends what the new wires moved by flavour swaps alone.

The first pair of rounds ended with setup at -57.4 ps on one endpoint and 17 pins over 120 ps
after the flavour swaps of ``compact``. The failing path ran through the two buffers on the
weight net, in the wrong order::

   place14199/Y (BUFx10_ASAP7_75t_SL)       x = 178 um   972.4
   split_wire025945/Y (BUFx6f_ASAP7_75t_L)  x =  92 um  1051.6
   split_wire125946/Y (BUFx6f_ASAP7_75t_L)  x = 143 um  1102.7
   ingress.out_weight_nb[10]$_DFF_P_/D      x =  48 um  1122.8   slack -57.44

``insert_buffer`` leaves the original net on the load side, so the buffer placed nearest the
loads, inserted first, ended up driven straight from the driver, and the wire ran 216 um instead
of 131. The buffers are now inserted from the driver's side. The other pins over the limit came
from wires that the reroute lengthened (for example the clone of ``rebuffer19286`` at 151 ps and
the weight net ``out_weight_nb[13]`` at 141 ps), which a round of flavour swaps cannot mend.

Placement regions for the register block's 798 named cells (286.5 um2) were tried in trial
placements outside the build's own stages. An inclusive region over the north of the west region
was ignored by global placement, which gave the same placement. Exclusive fences along the north
edge of the west region, 6.48 um high (about 55% full) and 12.15 um high (about 30% full), made
global placement diverge::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

None of them was kept.

With the buffers in order, ``compact-reroute`` routed every signal net clean (18,652, 3,047,
2,300, then 4 and 0 violations). Its wires cost setup, and on its extraction the second round
started at -64.38 ps (TNS -570.19 ps) with 59 pins over 120 ps. Flavour swaps brought setup to
+0.87 ps, and 12 pins stayed over the limit, the worst on nets that the reroute lengthened::

   rebuffer19286_clone/A                 120.00  150.13  -30.13 (VIOLATED)
   rebuffer19286/A                       120.00  148.51  -28.51 (VIOLATED)
   ppn.g_pair[2].multiply_q.b_reg[1]$_DFF_P_/QN  120.00  148.44  -28.44 (VIOLATED)

Sign-off of the final ``compact`` database, on the checks that the layout decides
(``--only parasitics,slack,electrical,clocks,routing,placement,equiv,goals,ir,power`` with the
pending rows in place)::

   PASS  slack        36 of 36 items passed
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 12 pins over; worst rebuffer19286_clone/A 0.1501 ns (at most 0.12), rebuffer19286/A 0.1485 ns (at most 0.12)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 60.865 ps (at most 60), ppn.ppn_coef_read$_SDFF_PP0_/CLK; 1 of 7352 pins over
   ERROR goals        1 of 4 items passed
   figures: die_area_um2=17986 core_area_um2=17386 cell_area_um2=8510.9 wire_length_um=2.6614e+05 power_mw=75.881 period_ns=0.8138 setup_slack_ns=0.000866 hold_slack_ns=0.004641

``goals`` stops on the bench figures, which ``--only`` does not measure. ``placement``,
``equiv``, ``routing``, ``ir`` and ``power`` passed. The floorplan check passed on the final
database (1,730 SLVT cells, 2.8%). The other checks, the hand-off views and the record were not
run on it. Setup at SS now has 0.9 ps left. The revision is not closed, and a third round that
may size and buffer again would route again. The cause sits in the placement, so the next step
is a layout that keeps the register block's settings logic in the west region, by a means that
global placement takes (the fences above diverged), and an AXI tree delay sized for it.

Delay-line register names
-------------------------

A trial of ``equiv``, ``structure`` and ``rtl`` on the routed layout before the ECO passed
``equiv`` and ``structure`` with the spare cells in, and failed ``rtl``::

   FAIL  rtl          5 of 6 items passed, 140 s
         fail registers: 279 of 6836 registers' next states differ from the RTL: idft.butterfly1.line_q[0][0], ...
         note: 629 registers of the RTL have no partner: idft.butterfly3.line_q[5][18], ...
         note: 627 registers of the final netlist have no partner: idft.butterfly1.line_q[0][100], ...

These are the figures of revision ``mute``. The released synthesis stores five of the IDFT's
delay lines as two wide words each and names every flop by word and bit, so
``idft.butterfly1.line_q[1][5]`` holds element 16, and 93 such names are other elements' names
in the RTL. The layout keeps the released names, and ``rtl`` passes on the base revision's
netlist with the same names and the same RTL, so its pairing takes another turn on this netlist;
we did not find what decides it. The RTL side of the check was the same in both runs (its
elaboration logs are identical), and the outcome did not follow the output folder's name.

In a copy of the routed layout we renamed the 1,347 flops whose names are not their elements
(element = (word x word width + bit) / element width). ``rtl`` then passed with every register
proved, and ``equiv`` against the released synthesis failed on 186 registers, the 93 colliding
names on both sides. Since ``files.synth`` is the released synthesis, the names stay, and the
five lines are listed under ``[[retimed]]`` in ``signoff/mykonos_sfb_compact.toml`` with that
reason, as in ``mute``. ``equiv`` proves every one of them.

Sign-off of the routed layout
-----------------------------

``signoff run signoff/mykonos_sfb_compact.toml -D variant=compact-route`` at 734be71, on the
routed layout before the ECO rounds, without hand-off views::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 43 pins over; worst s_axi_rdata[26] 0.1664 ns (at most 0.12), ingress.out_weight_nb[10]$_DFF_P_/D 0.1581 ns (at most 0.12)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 68.604 ps (at most 60), ppn.ppn_coef_read$_SDFF_PP0_/CLK; 1 of 7352 pins over
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL mykonos_sfb_compact (not signed off): 27 passed; failed: clocks, electrical, rebuilt, record; not applicable: antenna, levels, faults

Every other check passed, with the spare cells in: ``equiv``, ``structure``, ``lvs``, ``drc``
(38 of 190 windows), ``gatesim``, ``rtl`` (with the delay lines under ``[[retimed]]``),
``frozen`` (the released pin order), ``slack`` in both modes at every corner, ``ir`` and
``power``. ``rebuilt`` and ``record`` failed because the views and the ``runs/signoff.csv`` rows
of ``compact`` were not made yet. The project's own scripts on the same database:

- ``check_floorplan`` passed: 59.0% starting utilisation in 180.04 x 99.90 um, the AXI pins from
  4.09 to 78.68 um at 0.672 um, 28 spare clusters (0.66% of 8,625.7 um2 of cells), 1,697 SLVT
  cells (2.8%).
- ``scan_shift_sim`` first failed on the spare flops (``scan flop spare_0_0_sdfhx1_1 is in 0
  chains``). It now requires them to be in no chain, and passed: 16 chains, 814 shifts.
- ``report_clocks`` at SS failed: ``tree match slow  s_axi_aclk mean less clk mean 16.9 ps (limit
  10.0)``. The AXI tree's delay buffer was sized on ``base``, where that tree came 18 ps early,
  and here the settings registers that moved east lengthen it (mean 322.8 ps against 276.1 ps in
  ``base``). Hold buffers are 5.43% of the cell area (6,318, 462.1 um2). The fast corner was not
  reported, since the target stops at the first failure.

Setup at SS from the coefficient macro's read data (finding C3) is +248.7 ps on sign-off's
extraction, against +321.6 ps in ``base`` and +317.6 ps in ``eco`` (``make revision-report``).

Before and after
----------------

``base`` and ``eco`` are from their sign-off in the release build at b4f777f, ``compact-route``
from the run above. ``eco`` is the reference for hold and transition and ``base`` for area. Every
setup and hold slack is positive, so every total negative slack is zero.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``eco``
     - ``compact-route``
   * - Die, core (um2)
     - 19,960.0, 19,317.3
     - 19,960.0, 19,317.3
     - 17,985.6, 17,385.6
   * - Starting, placed utilisation
     - 52.8%, 60.3%
     - 52.8%, 60.3%
     - 59.0%, 69.2%
   * - Density west region, bank region (final)
     - 57.5%, 52.6%
     - 57.6%, 52.6%
     - 65.3%, 67.6%
   * - Delay-line zone fill (final)
     - 50.8%
     - 50.9%
     - 58.1%
   * - Cell area, placed cells
     - 8,126.6 um2, 56,854
     - 8,134.6 um2, 56,926
     - 8,509.5 um2, 61,276
   * - Spare cells
     - none
     - none
     - 448 in 28 clusters, 57.2 um2
   * - Wire length (um)
     - 224,773
     - 224,759
     - 265,148
   * - Global-route overflow
     - 0
     - 0 (the ``base-route`` global route)
     - 0
   * - Setup WNS func, SS / TT / FF (ps)
     - +10.1 / +230.1 / +299.3
     - +11.7 / +231.9 / +299.7
     - +2.5 / +211.8 / +297.8
   * - Setup WNS shift, SS / TT / FF (ps)
     - +4410.3 / +4565.3 / +4656.0
     - +4407.3 / +4559.7 / +4649.8
     - +4344.0 / +4520.4 / +4615.4
   * - Hold WNS func, SS / TT / FF (ps)
     - +21.8 / +12.4 / +5.4 (5 ps)
     - +19.9 / +10.3 / +2.6 (10 ps)
     - +20.1 / +11.0 / +4.5 (10 ps)
   * - Hold WNS shift, SS / TT / FF (ps)
     - +21.8 / +12.4 / +5.0 (5 ps)
     - +19.9 / +10.3 / +2.6 (10 ps)
     - +20.1 / +11.0 / +4.5 (10 ps)
   * - Worst transition at SS
     - 156.0 ps (limit 160)
     - 120.0 ps (limit 120)
     - 166.4 ps, 43 pins over 120
   * - Mean clk insertion at SS, clock skew, clock pin slew
     - 283.6 ps, 72.9 ps, 45.3 ps
     - 283.1 ps, 71.8 ps, 46.0 ps
     - 305.9 ps, 104.1 ps, 68.6 ps
   * - s_axi_aclk mean less clk mean at SS
     - -7.4 ps
     - -7.2 ps
     - +16.9 ps
   * - Hold buffers
     - 3.45% (3,829)
     - 3.54% (3,897)
     - 5.43% (6,318)
   * - SLVT cells
     - 1.9% (1,071)
     - 1.9% (1,110)
     - 2.8% (1,697)
   * - IR drop VDD, VSS
     - 1.51%, 1.41%
     - 1.50%, 1.41%
     - 1.34%, 1.77%
   * - Power at 80% load (estimate)
     - 74.6 mW
     - 74.7 mW
     - 75.8 mW

The compact layout saves 9.9% of die area and adds 4.7% of cell area, most of it hold buffers for
the production uncertainty, and 18% of wire, from the denser rows and the settings logic that
moved east.


Second layout
-------------

The second layout (``runs/compact-place.rst``, second layout) seeds the register block's cells
at their base-layout places for global placement and repairs 20% under the transition limit.
Its detailed routing took 41 min 46 s at 8 threads (beside another route at 8 threads) and ended
clean (17,956, 2,600, 2,031, 85, 7, 2, 2, 0 violations). On sign-off's extraction, read by the
first ECO session with both corners loaded, setup had +8.70 ps, hold +4.30 ps, and 12 pins were
over 120 ps at SS, against 43 (worst 166.4 ps) in the first layout::

   place13795/A                          120.00  150.65  -30.65 (VIOLATED)
   _75090_/A                             120.00  150.64  -30.64 (VIOLATED)
   _75088_/Y                             120.00  148.26  -28.26 (VIOLATED)
   _55702_/B1                            120.00  124.34   -4.34 (VIOLATED)
   ... 8 more between 120.3 and 124.3 ps

None of them is in the register block or on an AXI port now. The worst net is an AND3x1 of
pair 1's multiplier (``_75088_``, at x = 98 um) whose two loads sit 18 um east, and whose
global-route guide runs 21 um south and back (59 um of wire). Flavour swaps mended nine pins and
left the three on that net at 128 to 131 ps, so the first round resized the gate to AND3x2, and
with that one change every signal net was routed again.

Attempt B, every net on a fresh global route (a31a11f): detailed
routing ended clean (17,895, 2,472, 1,935, 81, 2, 2, 0), but the new paths cost setup and
transition. On its extraction the second round started at::

   worst slack max -18.00
   worst slack min 3.94
   _69855_/B                             120.00  191.21  -71.21 (VIOLATED)
   ... 23 pins over 120 ps at SS

Flavour swaps brought setup to +0.71 ps and hold to +3.09 ps, and left three pins at 132.7 to
136.9 ps on another net of the same kind (``_69828_``, an AO21x1 now at SL), which the reroute
had lengthened. A fresh global route of every net finds other paths than the flow's, whose repair
at global route had been timed on its own guides, so the reroute reshuffles which nets are long.
The first layout's reroute had cost 64 ps of setup the same way.

Attempt C (a8553ab): the nets that kept their wires keep the routed layout's guides, and only the
changed nets take new ones (``ECO_KEEP_GUIDES``, compact only). The route session reported::

   eco: 60956 nets keep their 509245 guides
   eco: 60962 nets to route

Its detailed routing ended clean (17,862, 2,500, 1,940, 80, 7, 2, 2, 0 violations), close to the
flow's own sequence. On its extraction the second round started with every target met and
changed nothing, so no wire was touched and the revision is ``compact-reroute`` with its fill::

   eco: func before repair
   worst slack max 9.66
   worst slack min 5.45
   tns max 0.00
   eco: func: 0 pins over the transition limit
   eco: func: 0 cells new, resized or moved; 0 nets to route
   eco: shift: 0 cells new, resized or moved; 0 nets to route

Keeping the guides kept the flow's paths: setup moved from +8.70 to +9.66 ps and hold from +4.30
to +5.45 ps, and the resized gate took its net under the limit. This is the layout that is
signed off below.

The project's own scripts on the final database (``make check-final report-clocks``)::

   check_floorplan: 28 spare clusters, 57.2 um2 (0.66% of 8642.9 um2 of cells)
   check_floorplan: 61310 logic cells, 1359 SLVT (2.2%, limit 28.0%)
   check_floorplan: PASS
   insertion clk        slow  registers min  248.6  mean  285.9  max  333.3  (6602 pins)
   insertion s_axi_aclk slow  registers min  264.1  mean  282.2  max  308.4  (750 pins)
   tree match slow  s_axi_aclk mean less clk mean -3.7 ps (limit 10.0)
   tree match fast  s_axi_aclk mean less clk mean -4.9 ps (limit 10.0)
   port skew axi    slow    88 registers, worst +26.2 ps from the s_axi_aclk mean at axi_reset_sync.second_stage$_DFF_P_/CLK
   hold buffers total 6291, 460.0 um2, 5.40% of 8526.7 um2 cell area (limit 8.0%)
   report_clocks: PASS

The AXI tree is 3.7 ps before the clk tree at SS (16.9 ps after it in the first layout), with
the delay buffer of ``base``.

``make VARIANT=compact signoff-revision SIGNOFF_FLAGS=--record`` on attempt C (a8553ab): 29
checks pass, among them ``electrical`` (no pin over 120 ps at any corner), ``slack``,
``rebuilt``, ``frozen``, ``equiv``, ``rtl``, ``lvs``, ``drc``, ``gatesim``, ``ir`` and
``goals``, and one fails::

   FAIL  clocks       14 of 16 items passed, 204 s
         fail slew/func/TT: 77.573 ps (at most 60), ppn.access_stream[1]$_DFF_P_/CLK; 11 of 7352 pins over
   SIGNOFF FAIL mykonos_sfb_compact (not signed off): 29 passed; failed: clocks; not applicable: antenna, levels, faults, record

The 11 pins, and a twelfth at 61.9 ps at SS, are every sink of one leaf behind the PPN's access
clock gate (``clknet_2_1__leaf_ppn.access_clk``). Its BUFx24 stands at (100.6, 76.4) um, ten
sinks at (113 to 119, 59 to 63) um and two at (113, 95) um. At SS on sign-off's extraction they
read 61.9 to 79.3 ps, while every other clock pin of the layout is under 47.6 ps. The flow's tree
step buffers sinks over 50 ps on its placement estimate, which these were not. The first ECO
round now does the same on the extracted wires (``ECO_CLOCK_SINKS``, compact only): a register
clock pin over 55 ps at SS gets a BUFx12f beside its group of pins. On this layout that gives two
buffers, one for the ten pins and one for the two. The project's own scripts passed on attempt
C: ``check_floorplan``, ``report_clocks`` at SS and FF, the scan shift (16 chains, 814 shifts,
spare flops in none) and the four-state reset.


Attempt D (921d742), the revision as closed: the first round buffered the slow clock pins and
resized the same gate, with the guides kept::

   eco: slow clock pins on clknet_2_1__leaf_ppn.access_clk: 2, buffered at 113.2 95.3095 um
   eco: slow clock pins on clknet_2_1__leaf_ppn.access_clk: 10, buffered at 115.738 60.8035 um
   eco: slew _75088_ AND3x1_ASAP7_75t_SL to AND3x2_ASAP7_75t_SL
   eco: func: 4 cells new, resized or moved; 9 nets to route

Detailed routing ended clean (17,950, 2,684, 2,042, 99, 1, 1, 0), and the second round started
with every target met (setup +9.74 ps, hold +5.43 ps, no pin over 120 ps) and changed nothing.
``make VARIANT=compact handoff-commit`` wrote ``handoff/compact/``, and
``make VARIANT=compact signoff-revision SIGNOFF_FLAGS=--record`` then ran::

   PASS  rebuilt      14 of 14 items passed
   PASS  electrical   13 of 13 items passed          (worst _55702_/B1 115.9 ps at SS)
   PASS  slack        36 of 36 items passed          (setup +9.7 ps SS, hold +5.4 ps FF)
   PASS  clocks       16 of 16 items passed          (clock pin slew 42.4 ps at TT)
   PASS  frozen       1 of 1 items passed
   PASS  rtl          6 of 6 items passed            (delay lines under [[retimed]])
   PASS  ir           2 of 2 items passed            (1.55% VDD, 1.27% VSS)
   PASS  goals        4 of 4 items passed            (die 17,985.6 um2)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mykonos_sfb_compact: 30 passed; not applicable: antenna, levels, faults, record
   check_floorplan: PASS                             (1,359 SLVT cells, 2.2%)
   tree match slow  s_axi_aclk mean less clk mean -3.1 ps (limit 10.0)
   tree match fast  s_axi_aclk mean less clk mean -4.5 ps (limit 10.0)
   hold buffers total 6291, 460.0 um2, 5.39% of 8527.2 um2 cell area (limit 8.0%)
   report_clocks: PASS
   SCAN SHIFT PASS: 16 chains, 814 shifts
   four_state_reset: PASS

``drc`` ran on 38 of the die's 190 windows. ``mutants`` kept the survivors listed in the README.
The ``--release`` bars, which compare these figures with ``runs/signoff.csv``, run in the release
run, which is still to be made.

Before and after, closed revision
---------------------------------

``base`` and ``eco`` are from their sign-off in the release build at b4f777f (their netlists and
SPEF were built again at afdfa96 with the same checksums, ``runs/production-rebuild-afdfa96.rst``),
``compact`` from its sign-off at 921d742 below. ``eco`` is the reference for hold and transition
and ``base`` for area. Every setup and hold slack is positive, so every total negative slack is
zero. Setup and hold per corner are from ``make revision-report`` on the hand-off SPEF, which
matches sign-off's worst slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base``
     - ``eco``
     - ``compact``
   * - Die, core (um2)
     - 19,960.0, 19,317.3
     - 19,960.0, 19,317.3
     - 17,985.6, 17,385.6
   * - Starting, placed utilisation
     - 52.8%, 60.3%
     - 52.8%, 60.3%
     - 59.0%, 69.3%
   * - Density west region, bank region (final)
     - 57.5%, 52.6%
     - 57.6%, 52.6%
     - 66.2%, 66.6%
   * - Delay-line zone fill (final)
     - 50.8%
     - 50.9%
     - 60.8%
   * - Cell area, placed cells
     - 8,126.6 um2, 56,854
     - 8,134.6 um2, 56,926
     - 8,527.2 um2, 61,312
   * - Spare cells
     - none
     - none
     - 448 in 28 clusters, 57.2 um2
   * - Wire length (um)
     - 224,773
     - 224,759
     - 254,563
   * - Global-route overflow
     - 0
     - 0 (the ``base-route`` global route)
     - 0
   * - Setup WNS func, SS / TT / FF (ps)
     - +10.1 / +230.1 / +299.3
     - +11.7 / +231.9 / +299.7
     - +9.7 / +235.7 / +301.7
   * - Setup WNS shift, SS / TT / FF (ps)
     - +4410.3 / +4565.3 / +4656.0
     - +4407.3 / +4559.7 / +4649.8
     - +4423.0 / +4580.6 / +4666.5
   * - Hold WNS func, SS / TT / FF (ps)
     - +21.8 / +12.4 / +5.4 (5 ps)
     - +19.9 / +10.3 / +2.6 (10 ps)
     - +25.6 / +13.4 / +5.4 (10 ps)
   * - Hold WNS shift, SS / TT / FF (ps)
     - +21.8 / +12.4 / +5.0 (5 ps)
     - +19.9 / +10.3 / +2.6 (10 ps)
     - +25.6 / +13.4 / +5.4 (10 ps)
   * - Worst transition at SS
     - 156.0 ps (limit 160)
     - 120.0 ps (limit 120)
     - 115.9 ps, no pin over 120
   * - Mean clk insertion at SS, clock skew, clock pin slew
     - 283.6 ps, 72.9 ps, 45.3 ps
     - 283.1 ps, 71.8 ps, 46.0 ps
     - 286.0 ps, 95.9 ps, 42.4 ps
   * - s_axi_aclk mean less clk mean at SS
     - -7.4 ps
     - -7.2 ps
     - -3.1 ps
   * - Hold buffers
     - 3.45% (3,829)
     - 3.54% (3,897)
     - 5.39% (6,291)
   * - SLVT cells
     - 1.9% (1,071)
     - 1.9% (1,110)
     - 2.2% (1,359)
   * - IR drop VDD, VSS
     - 1.51%, 1.41%
     - 1.50%, 1.41%
     - 1.55%, 1.27%
   * - Power at 80% load (estimate)
     - 74.6 mW
     - 74.7 mW
     - 76.3 mW

The compact layout saves 9.9% of die area and adds 4.9% of cell area, most of it hold buffers for
the production uncertainty (5.39% of the cell area against 3.54% in ``eco``), and 13% of wire.
Its worst transition, 115.9 ps at SS, and its hold at FF, +5.4 ps, are both better than
``eco``'s (120.0 ps and +2.6 ps); setup at SS is 2.0 ps less. Setup at SS from the coefficient
macro's read data is +250.4 ps (+321.6 ps in ``base``).


Hold buffers against the production revision
--------------------------------------------

``compact`` carries 6,291 hold buffers (460.0 um2, 5.39% of the cell area) and ``eco`` 3,897
(287.7 um2, 3.54%), both signed off at 10 ps of hold uncertainty. We looked for where the 2,394
extra buffers sit and why on the final databases of the release 1.2 run at a305103
(``runs/release-1.2.rst``), timed on sign-off's extraction of each revision with its production
constraints, one corner and one mode per OpenROAD session at 4 threads. The sessions read the
worst hold path through every hold buffer and the worst hold path to every register and macro
input pin. Their worst hold slacks equal sign-off's (+5.43 ps at FF and +25.65 ps at SS in
``compact``, +2.59 and +19.90 ps in ``eco``). Every hold buffer is an instance named
``hold<N>``, since the flow's repair and ``flow/eco.tcl`` both call ``repair_timing``. The only
other hold fixes in either revision are the flavour swaps of seven cells in ``eco-route``.
Nothing was built again and no flow script was changed.

Where they were inserted
~~~~~~~~~~~~~~~~~~~~~~~~

Counted by name in the databases that each step wrote (``4_1_cts``, ``4_cts``, ``5_1_grt`` and
the final one):

.. list-table::
   :header-rows: 1

   * - Step
     - ``base-route`` and ``eco``
     - ``compact-route`` and ``compact``
   * - Clock tree repair, func
     - 3,532
     - 5,447
   * - Shift-mode repair
     - 23
     - 30
   * - Global-route repair
     - 274
     - 813
   * - ECO rounds
     - 68 (``eco-route``)
     - 1 (``compact-reroute``)
   * - Total
     - 3,897
     - 6,291

The log of the global-route step of ``compact-route`` undercounts its buffers::

   [INFO RSZ-0046] Found 714 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 688 hold buffers.

Its progress table restarts the count at iteration 70 (120, then 15), and the database holds 813
new hold buffers after that step. The 688 in ``runs/compact-place.rst`` is therefore short by
125. The 274 of ``base-route`` agrees with its database.

The two layouts were repaired against different targets. The flow repairs hold with 10 ps of
margin over the constraints that it reads, and ``base-route`` read the base constraints (5 ps)
while ``compact-route`` read the production ones (10 ps). Paths within one clock were therefore
repaired to 15 ps in the base layout and to 20 ps in the compact one. ``flow/macro_hold_margin.tcl``
sets 15 ps at every macro clock pin and 25 ps from ``s_axi_aclk`` to ``clk`` in both, so the
settings paths and the macro inputs had the same targets. ``eco`` then reached the production
targets with 68 buffers, because its ECO round repaired on the extraction with 5 ps of margin
and found most paths already there.

By unit
~~~~~~~

Each buffer is charged to the unit of the endpoint of the worst hold path through it at FF. The
bank macros count to the PPN and the register file to the commutator. "Other" holds the
coefficient macro, the scan inputs and the registers outside the named units (reset
synchronisers and top-level registers). ``make report-clocks`` charges a buffer through
its first load instead, and its figures differ by a few percent (IDFT 2,022 there).

.. list-table::
   :header-rows: 1

   * - Unit
     - ``compact``
     - ``eco``
     - Difference
   * - IDFT (``idft.``)
     - 1,996, 145.6 um2
     - 814, 60.4 um2
     - +1,182, +85.2 um2
   * - PPN (``ppn.``)
     - 1,078, 79.1 um2
     - 599, 44.9 um2
     - +479, +34.2 um2
   * - Ingress
     - 1,328, 96.9 um2
     - 1,027, 75.1 um2
     - +301, +21.9 um2
   * - Sharpen
     - 630, 46.0 um2
     - 457, 33.5 um2
     - +173, +12.4 um2
   * - Register block (``regs.``)
     - 547, 39.9 um2
     - 450, 33.1 um2
     - +97, +6.8 um2
   * - Commutator
     - 204, 14.9 um2
     - 213, 15.5 um2
     - -9, -0.7 um2
   * - Egress
     - 9, 0.7 um2
     - 3, 0.2 um2
     - +6, +0.4 um2
   * - Other
     - 499, 37.0 um2
     - 334, 25.0 um2
     - +165, +12.0 um2
   * - Total
     - 6,291, 460.0 um2
     - 3,897, 287.7 um2
     - +2,394, +172.3 um2

The IDFT's growth is not in its delay lines. Of its 1,996 buffers, 1,923 sit on scan shift links
(799 of 814 in ``eco``), and only 40 on the delay lines' D paths.

By path class
~~~~~~~~~~~~~

The class follows the worst hold path through each buffer at FF. The last column estimates how
many buffers each class needs to keep zero slack at the worse corner. For each buffer we take the
slack of its path less the delay of the hold cells on it, and keep the share of the chain whose
mean delay makes up the shortfall. It assumes that the other cells keep their delays.

.. list-table::
   :header-rows: 1

   * - Path class
     - ``compact``
     - ``eco``
     - Needed at zero slack, ``compact`` / ``eco`` (estimate)
   * - Scan shift links, register to SI pin
     - 4,161, 303.5 um2
     - 2,123, 156.5 um2
     - 1,924 / 1,397
   * - Settings, ``s_axi_aclk`` registers to ``clk`` registers
     - 837, 61.1 um2
     - 749, 54.6 um2
     - 403 / 335
   * - Macro inputs
     - 805, 59.2 um2
     - 628, 46.8 um2
     - 584 / 479
   * - Input ports to their registers (``s_axi_wdata``, ``sb_i``, ``sb_q``)
     - 245, 17.9 um2
     - 227, 16.6 um2
     - 152 / 158
   * - Other register to register, D pins
     - 182, 13.3 um2
     - 143, 10.5 um2
     - 47 / 78
   * - IDFT delay line to delay line, D pins
     - 40, 2.9 um2
     - 6, 0.5 um2
     - 0 / 0
   * - Scan inputs to chain heads (shift only)
     - 21, 2.1 um2
     - 20, 2.0 um2
     - 16 / 15
   * - Within ``s_axi_aclk``, D pins
     - none
     - 1, 0.1 um2
     - 0 / 0
   * - Total
     - 6,291
     - 3,897
     - 3,126 / 2,462

Scan shift links carry 2,038 of the 2,394 extra buffers. All 7,336 links run straight from a
register output to the next SI pin, and the chains were stitched by location before the tree was
built. Links whose two registers share a clock leaf have the common clock path down to the leaf
buffer, and none of them has a hold buffer in either revision (slack about 15 ps at FF). Every
buffered link joins two leaves, where the 5% derates act on the uncommon parts of the two clock
paths:

.. list-table::
   :header-rows: 1

   * - Scan shift links (7,336 in each revision)
     - ``compact``
     - ``eco``
   * - Between two clock leaves
     - 3,612
     - 3,324
   * - Between two leaves, with hold buffers
     - 2,437
     - 1,228
   * - Mean skew magnitude of those between leaves, FF / SS
     - 6.6 / 9.7 ps
     - 6.6 / 9.0 ps
   * - Between leaves within 2 ps of skew, with hold buffers
     - 769 of 1,471
     - 209 of 1,577
   * - Slack at FF of those without their buffers (median)
     - 9.5 ps
     - 10.1 ps

Skew is the mean of early and late arrival at the capturing clock pin less that at the launching
one, as ``flow/report_clocks.tcl`` takes latency. The links are alike in both layouts. Those
between leaves with little skew keep about 10 ps of slack at FF without buffers. That is just
under the 10 ps of margin that the compact tree step kept over the production uncertainty, and
above the 5 ps that the base tree step's target comes to at that uncertainty. Most of the
difference comes from there. The compact layout also has 288 more links between leaves. The
largest groups run within the first butterfly's gated tree, ``idft.butterfly1.stage_clk``
(255 buffers against 74, skew 0.4 ps at FF and SS), and between it and the ungated ``clk_regs``
leaves (423 against 90).

The settings class is one group in both revisions. Its 311 endpoints sit on the
``ingress.snapshot_clk`` leaves and are launched from ``regs.active_clk`` leaves, with 830
buffers in ``compact`` and 742 in ``eco``. Median skew is -2.1 ps at FF and -7.1 ps at SS against
-3.7 and -7.4 ps. These paths take about 5 ps from register output to D pin at FF against 20 ps
of uncertainty between the clocks, and they fail without buffers in both revisions. The
difference is made at global route, which added 205 settings buffers in ``compact`` and 3 in
``base-route``. The macro inputs grew at the coefficient macro, whose write data and address
come from ``s_axi_aclk`` registers, with 443 buffers against 295. Its clock pin arrives at
202.0 ps at FF and 329.8 ps at SS, against 176.8 and 284.4 ps in ``eco``, while its launching
registers moved by 3 to 6 ps. The macros' 50 ps hold time sets the length of these
chains, a median of 97 ps of buffers at FF on each coefficient macro path (73 ps in ``eco``).

Corner and mode
~~~~~~~~~~~~~~~

FF decides every class. With the hold cells' delay taken off its worst path, 4,800 of the 6,291
buffers sit on paths that then fail at FF and 3,230 on paths that fail at SS, and none fails at
SS alone (3,380, 2,077 and none in ``eco``). Scaled as in the class table, FF needs about 3,110
buffers and SS about 1,216 (2,448 and 862 in ``eco``). The buffers' own delay doubles at SS (a
median of 63 ps on a scan link's chain against 29 ps at FF), which is why so many paths still
fail at SS without them. The func and shift sessions gave the same worst path and slack for
every buffer except the 21 (``eco`` 20) between the ``scan_in`` ports and the chain heads, which
are false paths in func.

Repair margin
~~~~~~~~~~~~~

To separate the targets from the layout, one session per layout and constraint set took every
hold buffer out of the final database in memory (merging its two nets), read the func
constraints and ``flow/macro_hold_margin.tcl`` with both corners as the tree step does, and
repaired hold on the placement estimate at 0, 5 and then 10 ps of margin. Nothing was written.
Hold buffers after each pass:

.. list-table::
   :header-rows: 1

   * - Layout, constraints
     - Endpoints under 0 ps at FF without buffers
     - Margin 0 ps
     - Margin 5 ps
     - Margin 10 ps
   * - ``eco``, base (5 ps)
     - 1,246
     - 1,989 (-5.0 ps left)
     - 2,581
     - 3,527
   * - ``eco``, production (10 ps)
     - 1,453
     - 2,328 (-7.8 ps left)
     - 3,243
     - 4,760
   * - ``compact``, base (5 ps)
     - 1,450
     - 2,352 (-8.0 ps left)
     - 3,172
     - 4,213
   * - ``compact``, production (10 ps)
     - 1,743
     - 2,832 (-13.0 ps left)
     - 3,922
     - 5,496

The pass at 0 ps stopped with violations left (``RSZ-0066``), and the next pass cleared them. At
10 ps the two cases that the flow ran come close to its tree step (3,527 against 3,532 in
``base-route``, 5,496 against 5,447 in ``compact-route``). On one layout, the production
constraints under the 10 ps margin cost 1,233 to 1,283 more buffers. On one set of constraints,
the compact layout costs 686 to 736 more than the base layout. The global-route step then added
539 more in ``compact`` than in ``base-route``, and the ECO rounds 67 fewer. The global-route
step started from 714 endpoints under target in ``compact-route`` (worst -14.7 ps) against 259
(-6.1 ps), and we did not trace why.

What would recover them
~~~~~~~~~~~~~~~~~~~~~~~

None of these was tried on a layout. Figures marked as estimates scale the chains as in the class
table and leave setup, slew and legality aside.

- A 5 ps margin at the tree and global-route steps for the production targets, with the ECO
  round's repair on the extraction at 5 ps as in ``eco``. The repair above inserts 3,922 buffers
  (286.1 um2) against 5,496 (400.9 um2) at 10 ps, 1,574 fewer, measured on the placement
  estimate. On the extraction about 4,100 buffers keep 5 ps at FF (estimate). How much the
  global route would take back was not measured.
- Scan chains ordered by clock leaf after the tree. The 7,336 links touch 593 leaves, so about
  610 links would join two leaves against 3,612 now. At the present 1.15 buffers per such link
  that leaves about 700 of the 4,161 scan-link buffers (estimate, about 3,460 and 252 um2 fewer).
  Chain lengths and the scan shift simulation would follow the new order.
- The ``s_axi_aclk`` tree 10 ps later, at the delay buffer of ``flow/post_cts.tcl``. The settings
  paths would need 403 buffers at the flow's 10 ps margin against 591 (estimate, 188 fewer). The
  tree match would read +6.9 ps at SS and +5.5 ps at FF against the 10 ps limit, and the
  ``clk`` to ``s_axi_aclk`` hold paths keep at least 36.5 ps at FF today. Setup of the
  ``s_axi_aclk`` to ``clk`` paths under that shift was not timed.
- The coefficient macro clocked 25 ps earlier at FF and 45 ps at SS, as in ``eco``. Its inputs
  would need 288 buffers at the flow's margin against 400 (estimate, 112 fewer).
- The delay-line zone only hosts buffers. The delay lines' D paths hold 40, and the zone's
  density was not varied here.

TT was not timed. The shift mode was timed at FF and SS, as func was. The repair experiment ran
in func mode on the placement estimate, not on the global route or the extraction, and its
result was neither legalised nor timed for setup.
