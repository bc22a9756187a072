signoff-real7: the first whole sign-off run
============================================

Run real-7 (commit 755d810 to the tree, bc50b66 to global routing) was taken through detailed
routing, fill and GDS with the stock ORFS steps. Detailed routing converged in five passes
(15,867, 2,249, 465, 75 and 0 violations) in about 90 minutes on 8 threads. ``signoff run``
then ran every check on the routed GDS in both modes (``-D variant=base``, out folder
``build/signoff/real7``) in 25 minutes.

The constraint files were edited while the run was going, so the ``exceptions`` and ``sdc``
items below mix two versions of ``mykonos_sfb_func.sdc``. The timing sessions read the version
of commit 0252368.

Passed: lock, design, size, bench, coverage, mutants (7 survivors, 90%), goals, gatesim, equiv,
rtl, placement, macros, grid, antenna, routing (0 router violations), lvs, parasitics, corners,
constrained and power. Setup passed in both modes at every corner.

================================  ===============  ==========================================
Check and figure                  real-7           Cause
================================  ===============  ==========================================
setup WNS func SS / TT / FF       +12.1 / +229.6   
                                  / +305.7 ps
hold WNS func SS / TT / FF        +23.8 / +12.4    
                                  / +4.5 ps
hold WNS shift SS / TT / FF       -69.4 / -56.5    scan_in ports wired straight to the first
                                  / -49.6 ps       SI of each chain, false in functional mode
clock pin slew at TT              65.0 ps (60)     AXI reset synchroniser on a far leaf
port buffers                      32 ports         scan ports stitched after port buffering
static IR drop VDD / VSS          3.69 / 3.27%     row ends beside macros fed from one side
                                  (2.5%)
DRC, rules beyond stock           99 M6.W.2        M6 pads of the M5 to M8 stacks, 1.57 um tall
structure                         12 ports         unread address and protection bits, the
                                                   constant low bit of each AXI response
crossings                         537 unlisted     clk and s_axi_aclk not declared related
power                             74.6 mW          macros 32.4 mW, clock 13.0 mW
================================  ===============  ==========================================

::

   fail drop/VDD: 3.6941 % (at most 2.5), 25.9 mV at delaybuf_14_clk (184.572, 65.07)
   fail rule/M6.W.2: 99 of 'Max. vertical width of M6 : 640nm' at (74.02, 73.28) ...
   fail hold/shift/FF: -0.04958 ns (at least 0), scan_in[0] to sharpen.neighbour_mult_i.sum_reg[10]$_DFF_P_/SI

All 27 pins below 2.5% of VDD sit at row segments that start at a macro halo. Over the register
file the core M5 straps began 0.5 um above the first VDD rail, so that row, with a BUFx24 delay
buffer at its west end, was fed from a strap 13 um east.

Fixes that followed:

- ``post_cts.tcl`` buffers every clock pin slower than 50 ps at SS, and ``shift_hold.tcl``
  repairs shift-mode hold after the tree (``real-8.rst``).
- ``scan_stitch.tcl`` buffers each scan port.
- ``pdn.tcl`` halves the M5 strap pitch to 5.4 um, keeps the core straps up to the top and bottom
  edges of each macro, and limits the M5 to M8 stacks to seven rows of cuts (M6 pad 0.53 um).
  These change the floorplan, so they take effect only in a rebuild.
- The sign-off configuration declares the two clocks related and allows the unread and constant
  AXI bits.

The power and IR figures rest on the typical-only macro views and the stated macro power, so
they are estimates.
