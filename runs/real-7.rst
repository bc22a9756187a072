real-7: gaps for the multiplier pairs between the bank columns
==============================================================

In real-6 the worst placed paths were multiplier adders of the PPN and the IDFT. Run real-7 opened
18 um gaps between the bank columns for the multiplier pairs (columns at 0.43, 0.563, 0.742 and
0.876 of the core width).

::

   tns max -281.94
   wns max -16.89
   idft.butterfly6.line_i[0][21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  757.76  774.65  -16.89 (VIOLATED)
   ppn.g_pair[0].multiply_i.product[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  758.96  771.35  -12.39 (VIOLATED)

The worst path is now the last butterfly, whose mode register drives 34 loads ahead of about 17
levels of add and subtract. Memory reads keep at least 317 ps after the tree.

================  =========  =========  ==========
Figure            real-6     real-7     real-7 CTS
================  =========  =========  ==========
setup WNS at SS   -35.2 ps   -16.9 ps   -2.1 ps
setup TNS         -745.2 ps  -281.9 ps  -7.7 ps
hold WNS          -10.7 ps   -7.3 ps    +9.5 ps
hold buffers                            3,228 (2.9% of cell area)
SLVT cells                              1.1%
================  =========  =========  ==========

signoff ``--early`` on this placed database passed lock, placement, sdc, constrained and
exceptions in both modes. Not done: routing, extraction, IR. Multiplier pairs 0 and 1 sit east of
bank 1, beside the coefficient macro, rather than between banks 0 and 1 as the plan draws them,
because no fence holds them there; timing does not show a cost yet. The ``s_axi_aclk`` tree is
not yet built to the insertion delay of the ``clk`` tree (clk 156 to 372 ps, s_axi_aclk 152 to
329 ps at SS).
