signoff-make-b0baa44: make signoff from a clean checkout
=========================================================

``make signoff`` ran in a fresh clone with an empty build folder, on 8 threads. The clone was of
commit a6847ae. When the ECO stage was taken out (commit b0baa44, which changed only the
Makefile, the README and a run record, and removed ``flow/eco.tcl``), the run was stopped in
global routing, the clone was brought to b0baa44 and ``make signoff`` was started again, which
went on from global routing. Synthesis to the clock tree took about 25 minutes, global routing 18
and detailed routing about 85 (16,427, 2,514, 1,886, 105, 4 and 0 violations by pass), fill,
final report and GDS about 10, and sign-off 16. The clone lies outside the project's
home, so ``lock`` had no locked folder to compare with and printed N/A.

The grid and scan changes of commits 4bc47f2, 6b65d64 and 54b7789 took effect:

================================  ================  ================
Figure                            signoff-real8     make signoff
================================  ================  ================
static IR drop VDD / VSS          3.70 / 2.87%      1.50 / 1.41%
DRC beyond stock (40 windows)     99 M6.W.2         0
ports without a buffer            22                0
setup WNS func SS / TT / FF       +13.1 / +230.7    +11.8 / +232.8
                                  / +305.3 ps       / +299.8 ps
hold WNS func SS / TT / FF        +22.9 / +12.4     +24.1 / +12.2
                                  / +2.6 ps         / -3.0 ps
hold WNS shift SS / TT / FF       -71.6 / -56.5     -37.3 / -27.8
                                  / -47.3 ps        / -24.1 ps
clock pin slew at TT              41.4 ps           45.4 ps
port-register skew                34.2 ps           27.7 ps
s_axi_aclk less clk mean, SS      -5.5 ps           -7.8 ps
cells in the layout               56,023            56,427
cell area                         8,074 um2         8,095 um2
power                             74.6 mW           74.6 mW
================================  ================  ================

::

   fail hold/func/FF: -0.003025 ns (at least 0), regs.low_buffer[5]$_SDFF_PP0_/QN to coef_port.macro_low.macro/wd_in[5]; 1 of 15329 endpoints miss
   fail hold/shift/SS: -0.037274 ns (at least 0), scan_in[11] to ppn.g_pair[0].multiply_i.a_reg[11]$_DFF_P_/SI; 4 of 15343 endpoints miss

Every other check measured clean. The verdict line reads FAIL only because the clone carried the
pending list of b0baa44, whose rows for the checks that now pass fail as stale. ``slack`` is the
one open check: hold misses at five scan chain heads in shift mode and at one data pin of the
coefficient macro at FF. Both sets left the repairs after the tree with at least +10 ps on
placement parasitics, and no repair runs on the routed layout since the ECO stage was removed.

The own scripts ran after sign-off on the final database. ``check_floorplan`` passed (1.9%
SLVT, 16 chains over 7,352 flops), ``report_clocks`` passed at SS and FF (trees 7.8 and 7.2 ps
apart, port registers within 27.7 ps of their mean), the scan shift simulation passed through all
16 chains, and the four-state reset simulation passed. ``report_clocks`` at b0baa44 still counted
fill and decap in the cell area, so its hold-buffer share of 1.68% is too low. Against sign-off's
cell area the 3,397 hold buffers (248.1 um2) are 3.07%.

``make signoff`` ended with status 1, because sign-off's verdict was FAIL. The sign-off figures
are in ``runs/signoff.csv`` (``--record``). DRC ran on 40 of the die's 200
windows. Power and IR rest on the typical-only macro views and the stated macro power, so they
are estimates.
