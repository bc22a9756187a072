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
cell area (3% of its 8,126.63 um2), both figures from the base revision's sign-off. Which three
cells sign-off counts as moved was not looked up. Hold at FF is the thinnest margin, +2.59 ps in
both modes on the scan input of a register of the first butterfly's delay line
(``idft.butterfly1.line_q[1][91]`` to ``line_q[1][74]``), and the worst transition is 120.0 ps at
SS on ``place10063/A``, the net that ``flow/eco_slew.tcl`` stepped.
