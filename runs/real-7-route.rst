real-7 route: global route of the real-7 tree
=============================================

The clock-tree database of real-7 (setup -2.1 ps, hold +9.5 ps at SS and FF) went into global
routing with the stock ORFS settings and M2 to M7 for signals.

::

   [INFO GRT-0096] Final congestion report:
   M2              415463        130456           31.40%             0 /  0 /  0
   M3              579165        169491           29.26%             0 /  0 /  0
   Total          2624316        390191           14.87%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 312471 um

No layer overflowed, so the channels between the bank columns and at the macro pins carry their
wires. Setup with global-route parasitics opened at -32.9 ps over 381 endpoints, the worst again
a twiddle multiplier's final adder (``idft.twiddle2.i_sine_mult.product[34]``). Repair resized 471
cells, mostly Vt swaps, and added 205 buffers for setup and 232 for hold.

================  ==========  ==========
Figure            real-7 CTS  real-7 GRT
================  ==========  ==========
setup WNS at SS   -2.1 ps     -2.1 ps
setup TNS         -7.7 ps     -7.5 ps
hold WNS          +9.5 ps     +10.0 ps
overflow                      0
================  ==========  ==========

The hold repair at this stage again worked on settings paths into the ingress
(``ingress.held_outer_self``), which cross from the ``s_axi_aclk`` tree to the ``clk`` tree.
Building the ``s_axi_aclk`` tree to the ``clk`` tree's insertion delay is still open.

Detailed routing of the same database was started after global routing. Its first pass took 26
minutes on 8 threads and left 15,867 violations, most of them on M2 (end-of-line keep-out 5,721,
recheck 3,933, shorts 1,038) and on M3.

::

   [INFO DRT-0199]   Number of violations = 15867.
   eolKeepOut           0      0   5721      0    311      0     95      0     12      0      6      0      0
   Short                0      3   1038     26    116      4     26      8     11      0      8      3      5

The run was still in its second pass when the session ended, so no routed database, DRC count or
extracted timing exists yet. M2 carries 31% of the global-route demand against 5% to 9% on M4 to
M6, and that is the first place to look when the run is repeated.
