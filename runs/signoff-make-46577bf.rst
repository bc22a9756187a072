signoff-make-46577bf: make signoff from a clean checkout, with the ECO stage
===========================================================================

``make signoff`` ran in a fresh clone inside the project's home, with an empty build folder, on 8
threads. The clone was made at 586ab80 (the Liberty copies for the clock gates, the macro hold
margin, the ECO stage and the stage stamps). That make built synthesis to the routed layout
(``base-route``) in about two and a half hours: the repair after the tree inserted 3,532 hold
buffers for 1,929 endpoints, the shift session found 19 endpoints behind clock gates that earlier
flows never timed and inserted 23 buffers (+10.0 ps), global routing ended without overflow
(15.0% of the resources used), and detailed routing took 89 minutes (16,878, 2,570, 2,064, 105, 4
and 0 violations by pass).

The ECO stage was then started four times, each time after a fix to the stage, and the clone was
brought to the fixing commit before each start. The flow stages' stamps held across all of them,
so no stage before the ECO stage ran again.

======  ========  ===========================================================================
Start   Commit    What happened
======  ========  ===========================================================================
1       586ab80   func: no miss; shift: one buffer for a path at +4.87 ps (margin 5 ps), two
                  nets to route; the router's first pass over the die took 20.5 minutes
                  (476 violations). Stopped for the route retry in a fresh session (063c19b),
                  then for the base revision's margin of 0 (7e63444).
2       7e63444   no repair, nothing to route; stopped in ``do-6_final.sdc``, which copies a
                  ``5_route.sdc`` that an ECO revision does not have (fixed in 48d2f23).
3       48d2f23   no repair; sign-off passed every check that finished but electrical:
                  ``slew/func/SS: 2 pins over; worst ppn.stage_start[5]$_SDFF_PP0_/D 0.1658
                  ns (at most 0.16)``. Stopped during ir for the Vt swap (46577bf).
4       46577bf   the passing run below.
======  ========  ===========================================================================

The last start took 36 minutes: the ECO stage with sign-off's extraction (one NOR2x1 driver taken
from RVT to LVT in place, no repair, no net to route), the final report and GDS, sign-off (18
minutes), and the own scripts.

::

   eco: _57684_ NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_L for _57684_/Y at ppn.stage_start[5]$_SDFF_PP0_/D
   eco: 1 drivers swapped to LVT for slew
   eco: func: 0 cells new, resized or moved; 0 nets to route
   SIGNOFF PASS mykonos_sfb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_floorplan: 56854 logic cells, 1071 SLVT (1.9%, limit 28.0%)
   hold buffers total 3829, 280.8 um2, 3.45% of 8126.6 um2 cell area (limit 8.0%)
   tree match slow  s_axi_aclk mean less clk mean -7.4 ps (limit 10.0)
   SCAN SHIFT PASS: 16 chains, 814 shifts
   four_state_reset: PASS
   make signoff exit 0

Against the make signoff run at b0baa44:

================================  ==================  ==================
Figure                            b0baa44             46577bf
================================  ==================  ==================
verdict                           FAIL (slack)        PASS
setup WNS func SS / TT / FF       +11.8 / +232.8      +10.1 / +230.1
                                  / +299.8 ps         / +299.3 ps
hold WNS func SS / TT / FF        +24.1 / +12.2       +21.8 / +12.4
                                  / -3.0 ps           / +5.4 ps
hold WNS shift SS / TT / FF       -37.3 / -27.8       +21.8 / +12.4
                                  / -24.1 ps          / +5.0 ps
max transition at SS              met                 met (165.8 ps before the Vt swap)
clock pin slew at TT              45.4 ps             45.3 ps
port-register skew                27.7 ps             29.9 ps
s_axi_aclk less clk mean, SS/FF   -7.8 / -7.2 ps      -7.4 / -7.0 ps
cells in the layout               56,427              56,854
cell area                         8,095 um2           8,127 um2
hold buffers                      3,397, 3.07%        3,829, 3.45%
SLVT                              1.9%                1.9%
static IR drop VDD / VSS          1.50 / 1.41%        1.51 / 1.41%
DRC beyond stock (40 windows)     0                   0
power at 80% load                 74.6 mW             74.6 mW
mutants caught                    7 survivors         90% all, 80% control, 7 survivors
lock                              N/A (outside home)  pass
================================  ==================  ==================

The 432 extra hold buffers (+33 um2) are the price of the two fixes: the shift session now times
the gated registers, and the macro pins carry 10 ps more hold uncertainty in the flow. Setup at
SS lost 1.7 ps and stays positive.

The ORFS final report of the layout printed a hold WNS of -3.5 ps. It reads the flow's SDC, which
carries the macro hold margin of ``flow/macro_hold_margin.tcl``, so it is not sign-off's figure.

What went unchecked: DRC ran on 40 of the die's 200 windows. Power and IR rest on the typical-only
macro views and the stated macro power, so they are estimates. No hand-off view is committed, so
``rebuilt`` had nothing to compare. The clone's Makefile was read at 46577bf only for the last
start; the flow stages were built under 586ab80's Makefile, whose stage rules are the same.
