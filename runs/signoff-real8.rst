signoff-real8: whole sign-off of the real-8 layout
===================================================

The routed real-8 database (``real-8.rst``, ``real-8-route.rst``, no ECO) went through the stock
ORFS fill, final report and GDS, and ``signoff run -D variant=real8`` ran every check in both
modes with the configuration of commit b0baa44 (out folder ``build/signoff/real8``, 30 minutes
at ``-j 4`` beside a rebuild).

The fixes of the real-7 run that touch only the tree and the configuration took effect. The
clocks, crossings, structure, sdc, exceptions and constrained checks now pass, as do gatesim,
equiv, rtl, lvs, routing, power and the rest that passed before.

================================  ================  ================
Figure                            signoff-real7     signoff-real8
================================  ================  ================
setup WNS func SS                 +12.1 ps          +13.1 ps
hold WNS func SS / TT / FF        +23.8 / +12.4     +22.9 / +12.4
                                  / +4.5 ps         / +2.6 ps
hold WNS shift SS                 -69.4 ps (16)     -71.6 ps (6)
s_axi_aclk less clk mean, SS      -22.8 ps          -5.5 ps
s_axi_aclk less clk mean, FF      -18.5 ps          -5.5 ps
clock pin slew at TT              65.0 ps           41.4 ps
port-register skew                33.5 ps           34.2 ps
ports without a buffer            32                22
static IR drop VDD / VSS          3.69 / 3.27%      3.70 / 2.87%
DRC beyond stock (40 windows)     99 M6.W.2         99 M6.W.2
crossings unlisted                537               0
placed cells                      56,365            56,023
cell area                         8,098 um2         8,074 um2
power                             74.6 mW           74.6 mW
================================  ================  ================

::

   fail hold/shift/SS: -0.071553 ns (at least 0), scan_in[11] to ppn.g_pair[0].multiply_i.a_reg[11]$_DFF_P_/SI; 6 of 15343 endpoints miss
   fail port_buffers: 22 ports meet logic with no buffer or pad between: scan_in[11], scan_in[15], scan_in[5], ...

The shift-mode repair after the tree (11 buffers, +10.1 ps on placement parasitics) did not
hold on the routed layout. The worst head, scan_in[11], is among the ports that reach their SI
pin with no buffer, and its path lost at least 80 ps against the estimate. The cause of that
difference was not found. The port buffers that ``scan_stitch.tcl`` now places give those paths
a cell of their own, and the same repair then runs on them. That, and the grid changes for IR and M6.W.2, need a rebuild
from placement, which is the ``make signoff`` run.

Not measured here: the own scripts ran on this layout separately (``make check-final`` passed
with 1.8% SLVT, the scan shift simulation passed through all 16 chains).
