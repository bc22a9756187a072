real-8: the AXI tree built to the core tree's delay
====================================================

Run real-8 starts from the placed database of real-7 (commit 755d810) and changes only the stage
after the tree. ``make report-clocks`` on the real-7 tree, one corner per session, showed the
``s_axi_aclk`` registers clocked earlier than the ``clk`` registers on average:

::

   insertion clk        slow  registers min  273.0  mean  310.7  max  345.6  (6602 pins)
   insertion s_axi_aclk slow  registers min  273.8  mean  292.5  max  306.8  (750 pins)
   tree match slow  s_axi_aclk mean less clk mean -18.2 ps (limit 10.0)
   tree match fast  s_axi_aclk mean less clk mean -15.2 ps (limit 10.0)

The about 390 settings bits that cross from the register block into the ingress and sharpening
therefore saw the launch 15 ps early at FF, and hold repair put 1,011 buffers in the ingress. A
buffer at the root of the AXI tree was tried in scratch sessions with seven choices. A BUFx4 in
LVT came closest at both corners. In RVT it overshot by 14 ps at SS, two BUFx2 overshot by 75 ps,
and the BUFx6f, BUFx8 and BUFx12f added 6 ps or less, because the stronger driver also speeds up
the wire to the root. ``post_cts.tcl`` now inserts the BUFx4 before the constraints are read.

The same report found three clock pins slower than 60 ps at SS: the AXI reset synchroniser
(75 ps), hung by the tree builder on a leaf whose other sinks are 90 um north, and the clock pin
of the lower coefficient macro (65 ps, 25 fF of pin load at the end of a delay chain). Every
clock pin slower than 50 ps at SS now gets a BUFx12f beside it. A BUFx4 was not enough for the
macro pin (63 ps).

Shift mode was timed on the real-7 tree for the first time. Its hold failed at the heads of ten
chains (worst -38.6 ps at FF, scan_in[0] into ``sharpen.neighbour_mult_i.sum_reg[10]``), because
the functional constraints declare the scan-in ports false and the repair never saw those paths.
A session after the tree (``shift_hold.tcl``) reads the shift constraints alone and repairs their
hold: 11 buffers, worst shift-mode hold then +10.1 ps.

================================  ==========  ==========
Figure                            real-7 CTS  real-8 CTS
================================  ==========  ==========
setup WNS at SS (placement RC)    -2.1 ps     +0.03 ps
hold WNS after repair             +9.5 ps     +10.0 ps
s_axi_aclk less clk mean, SS      -18.2 ps    -4.0 ps
s_axi_aclk less clk mean, FF      -15.2 ps    -2.7 ps
hold buffers                      3,228       2,911
hold buffers in the ingress       1,011       768
hold buffer area                  2.92%       2.64%
slowest clock pin at SS           75 ps       48 ps
shift-mode hold at FF             -38.6 ps    +10.1 ps
================================  ==========  ==========

Global routing of real-8 had no overflow on any layer (M2 31.4%, M3 29.1%), and its repair
ended at setup +0.015 ps and hold +10.0 ps with 205 buffers for setup and 204 for hold.

The port registers of the AXI interface now spread up to +33.4 ps from the AXI mean at SS,
because the reset synchroniser, which drives the ready outputs through the reset state, sits
behind its own buffer. Sign-off's clocks check judges that figure.
