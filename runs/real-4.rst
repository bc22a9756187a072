real-4: placed slack lost to the IDFT twiddle path, then the clock tree and repair
===================================================================================

Run real-4 narrowed the low-density strips at the macro pins, spread the AXI pins and declared
the scan inputs false in ``func``. Placed setup fell from -35.1 ps (real-3) to -64.5 ps, with the
worst path inside the second twiddle multiplier's final adder.

::

   idft.twiddle2.q_sine_mult.product[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  765.49  830.02  -64.53 (VIOLATED)
   ppn.g_pair[0].multiply_i.product[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  758.24  765.98   -7.75 (VIOLATED)

The paths are deep logic with short wires, so the miss follows from how ABC maps the adder and
from where global placement put the multiplier, not from the floorplan. The run went on through
the clock tree anyway to see the repair: the constraints are read again after the tree (port
budgets follow it) and ``repair_timing`` runs in the CTS hook at SS and FF.

::

   [INFO RSZ-0046] Found 2022 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4005 hold buffers.

The first hold misses were the coefficient macro's write data (-106 ps at FF), which come from
the register block's low-half buffer on ``s_axi_aclk`` and meet the macro's 50 ps hold with 15 ps
of inter-clock uncertainty.

================  =========  ==========
Figure            real-4     real-4 CTS
================  =========  ==========
setup WNS at SS   -64.5 ps   -2.1 ps
setup TNS         -779.8 ps  -6.1 ps
hold WNS          -15.0 ps   +9.6 ps
cells             50,973     56,677
================  =========  ==========

Not checked in this run: the shift mode's hold, since the flow still held ``scan_en`` at 0
(see real-6).
