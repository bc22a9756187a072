Production-stepping ECO
=======================

The production revision (``eco``) takes the base revision's frozen layout to the revised
variation targets: hold uncertainty 10 ps on every clock (20 ps between ``clk`` and
``s_axi_aclk``) and a transition limit of 120 ps, with setup, port budgets and OCV unchanged. It
is built by ``make final VARIANT=eco`` in two rounds of the ECO stage, each timed on sign-off's
extraction of its input (``signoff run --only parasitics``). The rounds ran in the closing clone
at 12 threads, from the signed-off base revision.

On the base revision at the production targets, no endpoint missed hold (worst +0.02 ps, shift
at FF), but 42 signal nets at SS, 5 at TT and 4 at FF were over 120 ps, the worst 156.0 ps at
the enable of ``ppn.input_gate``. The production ECO was therefore mostly a slew job.

Round one: eco-route
--------------------

The first round repairs the base revision and routes every signal net again (commit 7888747)::

   eco: 46 drivers swapped to a faster flavour for slew        (15 RVT to LVT, 31 LVT to SLVT)
   eco: 6 cells swapped to a slower flavour for hold
   eco: slew place12615 cloned as place12615_clone for 25 of 51 loads
   eco: slew place11519 cloned as place11519_clone for 18 of 37 loads
   eco: slew place10970 cloned as place10970_clone for 34 of 67 loads
   eco: slew place10986 cloned as place10986_clone for 20 of 39 loads
   eco: slew _54068_ INVx4_ASAP7_75t_SL to INVx6_ASAP7_75t_SL
   eco: slew _56220_ INVx4_ASAP7_75t_SL to INVx5_ASAP7_75t_SL
   eco: slew idft.twiddle1.i_cosine_mult.product[14]$_DFF_P_ SDFHx1_ASAP7_75t_SL to SDFHx2_ASAP7_75t_SL
   [INFO RSZ-0032] Inserted 67 hold buffers.                  (func, margin 5 ps)
   eco: shift: place12615 BUFx10_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, 1 hold buffer, 1 swap
   [INFO DRT-0157] Number of guides:     489051
   [INFO DRT-0199]   Number of violations = 17007, 2482, 2073, 123, 1, 0
   [INFO DRT-0267] elapsed time = 01:07:31

Flavour swaps took the slew misses from 42 nets to seven drivers already at SLVT. Three of them
cleared at a larger size on the extracted wires. The four BUFx10 nets of 37 to 67 scan-enable
and select loads did not: at BUFx24 they still read 121 to 129 ps, because their own wire is
most of the delay, so each was cloned and the clone took the far half of the loads.

Two approaches were dropped on the way. ``repair_design`` does not read the extraction, and on
the extraction alone it found none of the long nets. On the placement estimate, 10% inside the
limit, it buffered 69 nets and resized 46 cells for 104 estimated misses, and setup at SS fell to
-57.8 ps. Routing only the changed nets beside the kept wires had not converged in the earlier
trials (``runs/closing-base.rst``), so this round takes every signal net's wires off and routes
afresh on new guides, as the flow's own route did. The first try of that gave guides to only the
155 nets without wires (1,975 guides), since global routing leaves out a net that still has
wires; the wires now go first. Detailed routing then followed the flow's own run closely
(16,878, 2,570, 2,064, 105, 4, 0 there) and ended clean after 67 minutes.

Round two: eco
--------------

The second round reads the new extraction and changes no wire (commit 16d859c). The new
wires left hold and setup met (+2.59 ps at FF with 10 ps, +11.70 ps at SS) and 52 pins over
120 ps at SS, the worst 139.1 ps. Eight drivers took a faster flavour::

   eco: 8 drivers swapped to a faster flavour for slew
   eco: func: 1 pins over the transition limit                    (place10063/A, 122.2 ps)
   eco: slew regs.address[2]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   eco: slew place10064 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   eco: slew place10063 BUFx5_ASAP7_75t_L to BUFx5_ASAP7_75t_R
   eco: func: 3 flavour steps for slew, 0 pins left over the limit

The one pin left was on the INVx5 that round one had sized for the old wires. Its net has 15
loads and 22 fF of wire, and its new route read 122.2 ps. The driver was at SLVT already, and a
larger size needs new wires, so ``flow/eco_slew.tcl`` steps the flavours around it instead: the
register ahead of the inverter went to SLVT (120.1 ps) and two loads to RVT, whose pins are
lighter. A sign-off run of the production revision before this session failed only on that pin
in ``electrical`` (0.1222 ns at SS in both modes), beside the checks that needed the hand-off
views and the record.

Results
-------

The release run at fa4545c and its rehearsal at fa07183 (``runs/release-1.0.rst``) built both
rounds again from an empty build folder, at the same 12 threads, and every line above came out
the same: the same swaps, clones, sizes and 67 + 1 hold buffers, the same router violations by
pass (17,007 to 0, in 25 minutes on the rehearsal's machine and 37 on the release run's), and
the same three flavour steps. Their netlists and SPEF have the checksums of the views committed
from the closing clone.

Before and after, both timed with sign-off's production configuration
(``signoff/mykonos_sfb_eco.toml``), its extraction and Liberty lists. The ``base`` column is
``signoff run signoff/mykonos_sfb_eco.toml --only parasitics,slack,electrical -D variant=base``
on the base revision of the release run, which fails on slew as it should; the ``eco`` column is
the release run's sign-off of the production revision.

======================================  ==========================  ==========================
Figure                                  ``base`` database           ``eco`` database
======================================  ==========================  ==========================
Hold WNS, func, SS / TT / FF (10 ps)    +16.82 / +7.36 / +0.42 ps   +19.90 / +10.29 / +2.59 ps
Hold WNS, shift, SS / TT / FF (10 ps)   +16.82 / +7.36 / +0.02 ps   +19.90 / +10.29 / +2.59 ps
Pins over 120 ps, SS, both modes        316, worst 156.0 ps         0, worst 120.0 ps
Pins over 120 ps, TT                    64, worst 131.2 ps          0, worst 109.7 ps
Pins over 120 ps, FF                    66, worst 134.7 ps          0, worst 111.2 ps
Setup WNS, TNS at SS, func              +10.1 ps, 0                 +11.7 ps, 0
Setup WNS, TNS at SS, shift             +4,410.3 ps, 0              +4,407.3 ps, 0
Cells added, resized, moved, removed                                72, 60, 3, 0
Nets routed again                                                   22,681
Added cell area                                                     7.93 um2 (0.10%)
SLVT share (``make check-final``)       1.9% (1,071 of 56,854)      1.9% (1,110 of 56,926)
Hold buffers (``make report-clocks``)   3.45% (3,829, 280.8 um2)    3.54% (3,897, 287.7 um2)
======================================  ==========================  ==========================

The goals allow 1,137 moved cells (2% of the base revision's 56,854) and 243.79 um2 of added
cell area (3% of its 8,126.63 um2), both figures from the base revision's sign-off. The three
cells that sign-off counts as moved are named in the next section. Hold at FF is the thinnest
margin, +2.59 ps in both modes on the scan input of a register of the first butterfly's delay line
(``idft.butterfly1.line_q[1][91]`` to ``line_q[1][74]``), and the worst transition is 120.0 ps at
SS on ``place10063/A``, the net that ``flow/eco_slew.tcl`` stepped.

Moved cells and clock arrival
-----------------------------

The moved cells and the clock arrivals were looked up after the release, on the release run's
databases at fa4545c, the base revision's
``build/flow/results/asap7/mykonos_sfb/base/6_final.odb`` and the production revision's
``.../eco/6_final.odb``, with sign-off's extraction of each revision
(``build/signoff/mykonos_sfb/parasitics`` and ``build/signoff/mykonos_sfb_eco/parasitics``).
Nothing was built or routed again.

Moved cells
~~~~~~~~~~~

An odb session listed every instance's master, location and orientation in both databases and in
the session databases of ``eco-route`` (``6_eco_func.odb`` and ``6_eco_shift.odb``). Exactly
three cells differ in place or orientation, the same three as in sign-off's ``frozen`` lists
(``frozen/start.txt`` and ``frozen/final.txt``). Each is a driver that round one sized up for
slew, after its flavour steps to SLVT:

=======================  ==================  ====================  ==================  ==================  ================
Cell                     Base master         Production master     Base (um)           Production (um)     Free / new sites
=======================  ==================  ====================  ==================  ==================  ================
``_54068_``              INVx4_ASAP7_75t_R   INVx6_ASAP7_75t_SL    146.124, 37.800 R0  142.992, 38.070 MX  7 / 8
``_56220_``              INVx4_ASAP7_75t_R   INVx5_ASAP7_75t_SL    56.214, 96.120 R0   54.432, 97.200 R0   6 / 7
``place12615``           BUFx10_ASAP7_75t_L  BUFx16f_ASAP7_75t_SL  44.226, 70.470 MX   44.874, 71.010 MX   18 / 22
``product[14]`` (kept)   SDFHx1_ASAP7_75t_L  SDFHx2_ASAP7_75t_SL   52.002, 3.510 MX    52.002, 3.510 MX    47 / 26
=======================  ==================  ====================  ==================  ==================  ================

``flow/eco.tcl`` locks every cell whose footprint is unchanged and leaves new and resized cells
to ``detailed_placement``, with one free site on each side. The last column gives the run of free
sites that held the cell once the fillers were removed, against the new cell's width. The two
inverters and the buffer had grown past their run, so legalisation took each to the nearest gap
that fits: ``_54068_`` 3.13 um west and one row up (hence MX), ``_56220_`` 1.78 um west and four
rows up, ``place12615`` 0.65 um east and two rows up. The register
``idft.twiddle1.i_cosine_mult.product[14]`` grew by one site into free sites and kept its place,
so it counts as resized and not as moved. The inverters moved in the func session and the buffer
in the shift session, where it was sized after its clone::

   eco: slew _54068_ INVx4_ASAP7_75t_SL to INVx6_ASAP7_75t_SL
   eco: slew _56220_ INVx4_ASAP7_75t_SL to INVx5_ASAP7_75t_SL
   max displacement            4.3 u
   eco: func: 74 cells new, resized or moved; 151 nets to route
   eco: slew place12615 BUFx10_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
   max displacement            1.2 u
   eco: shift: 2 cells new, resized or moved; 4 nets to route

Clock arrival
~~~~~~~~~~~~~

Sign-off's mean clock arrival of ``clk``, the mean of early and late arrival over its registers,
fell by 0.48 ps at SS and 0.37 ps at FF, while the tree's cells stayed as they were. We timed
each database at SS and at FF in a session of its own, with that corner's SPEF alone, the func
constraints of its revision (``constraints/mykonos_sfb_func.sdc`` for the base revision,
``constraints/mykonos_sfb_func_eco.sdc`` for the production revision) and propagated clocks. Each
session wrote the early and late arrival at every register's clock pin, and the arrival, slew and
load of the driver of each of the 924 clock nets. The mean of early and late agrees with
sign-off's own figure for every sink (``timing/func/SS`` and ``FF``) to 0.0005 ps. Late arrivals
below carry the 5% derate.

=================================================  ===================  ===================
Figure                                             SS                   FF
=================================================  ===================  ===================
Mean clock arrival of ``clk`` (sign-off)           283.57 to 283.08 ps  176.08 to 175.71 ps
Late arrival change, 6,602 ``clk`` registers       -6.21 to +2.44 ps    -5.95 to +2.72 ps
Mean of that change                                -0.52 ps             -0.40 ps
Registers changed by more than 0.5 ps              3,340                3,022
Late arrival change, 750 ``s_axi_aclk`` registers  -2.79 to +1.27 ps    -2.52 to +1.16 ps
Part of the mean from wire delay                   -0.34 ps             -0.31 ps
Part of the mean from cell delay                   -0.18 ps             -0.09 ps
=================================================  ===================  ===================

The register that round one sized up does not explain the change. Its clock pin went from 0.4621
to 0.4656 fF at SS (0.5396 to 0.5497 fF at FF), because SDFHx2 has a slightly lighter clock pin
than SDFHx1 and the SLVT flavour a slightly heavier one. Its leaf buffer
``clkbuf_leaf_116_clk_regs`` (BUFx24_ASAP7_75t_L) drives 12.6 fF, and the buffer's Liberty slope
of 0.25 ps per fF at SS turns 0.0035 fF into less than 0.001 ps. The buffer's delay in fact fell,
from 35.433 to 35.415 ps at SS and from 21.919 to 21.910 ps at FF, with its input slew and its
wire capacitance. The register's late arrival fell by 0.55 ps at SS (0.49 ps at FF), as did that
of all 21 registers on the leaf (0.541 to 0.549 ps), and 0.52 ps of it was already there at the
leaf buffer's input. The largest changes sit in other branches, which leave its path at the
``clk`` port itself.

No other change to the tree's cells accounts for it either. No clock buffer, inverter or gate
changed its master, and all 924 clock nets kept their pins. Besides that register, 15 ``clk``
registers and ``regs.address[2]`` (``s_axi_aclk``) took SLVT, which adds 0.0137 fF to a clock
pin, or 0.21 fF over the whole ``clk`` tree with the resized register.

The cause is the clock nets' wires. ``flow/eco_route.tcl`` with ``ECO_REROUTE_ALL`` takes the
wires off every net that is not special, and the clock nets are ordinary nets of type CLOCK, so
``eco-route`` routed the tree again with the signal nets. In the NETS sections of the two
``6_final.def`` files, 634 of the 924 clock nets have other wires and 290 the same. The 194 clock
nets with a non-default rule kept it, and the clock wire length (16,378.1 to 16,370.5 um) and
wire capacitance (2,261.2 to 2,262.6 fF) barely moved, but the branches within many nets did.
Along each register's path, wire delay gives most of the change and cell delay the rest, through
the slews and loads of those wires. The leaf net of the resized register kept its wires except at
that register's own pin, whose via moved 0.108 um to the SDFHx2 pin.

Late clock arrival in ps at the registers with the largest changes, and at the resized register:

===========================================  ============================================  =======  ========  =======  ========
Clock pin of                                 Leaf net                                      SS base  SS prod.  FF base  FF prod.
===========================================  ============================================  =======  ========  =======  ========
``idft.twiddle1.i_cosine_mult.product[14]``  ``clknet_leaf_116_clk_regs``                  316.90   316.35    199.22   198.73
``idft.butterfly1.line_i[8][9]``             ``clknet_leaf_22_idft.butterfly1.stage_clk``  299.86   293.65    187.21   181.26
``idft.butterfly1.line_q[1][229]``           ``clknet_leaf_22_idft.butterfly1.stage_clk``  299.86   293.68    187.20   181.29
``sharpen.save_high_i[8]``                   ``clknet_leaf_12_sharpen.pipeline_clk``       286.98   282.98    177.78   174.31
``idft.twiddle2.q_sine_mult.carry_reg[26]``  ``clknet_leaf_102_clk_regs``                  326.07   328.51    207.23   209.29
``idft.twiddle2.i_sine_mult.carry_reg[31]``  ``clknet_leaf_43_clk_regs``                   325.23   327.62    206.17   208.89
===========================================  ============================================  =======  ========  =======  ========

On ``clknet_leaf_22_idft.butterfly1.stage_clk`` the base route reached ``line_i[8][9]`` at the
far end of the net, 822 ohm from the buffer, and the new route reaches it through 99 ohm, so the
leaf's own wire delay to that pin fell from 6.39 to 0.64 ps at SS. On ``clknet_leaf_43_clk_regs``
it went the other way, from 0.75 to 4.42 ps at ``carry_reg[31]``.

This matters most in the branch of the first butterfly. The thinnest hold margin of the
production revision (+2.59 ps at FF, ``line_q[1][91]`` to ``line_q[1][74]``) runs between two of
its leaves. Below their common buffer ``clkbuf_2_2_0_idft.butterfly1.stage_clk``, the late
arrival of the capturing register grew by 2.20 ps at FF, while the launching register's fell by
0.01 ps. We did not compare the hold slack of that path between the revisions. Sign-off's figures
above were timed on each revision's own extraction, so they already include these arrivals.
Keeping the clock nets' wires in ``flow/eco_route.tcl`` would keep the tree's timing as well as
its cells, but that was not tried, and the other nets would then be routed around the kept clock
wires. TT was not timed in these sessions, and neither was the shift mode, which runs on the same
tree and has the same mean arrivals in sign-off.
