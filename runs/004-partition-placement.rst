Partition placement
===================

The partition was placed from the synthesized netlist with scan flops, at
53.0% utilization, in a core of 117.94 x 165.24 um (1.40:1) with the four
SRAMs along the south edge, two pairs facing across 25.5 um channels. Global
placement is timing driven after the chains are stitched; repair and legal
placement follow. Timing is at SS with 5% OCV and 28 ps of setup uncertainty,
ideal clocks.

::

   place clk_ring -56.9 -274.6 14 14672

All 14 failing endpoints are SRAM write data pins. The path starts at the
compare stage's victim pointer, chooses the victim way, builds the new way
word, computes its parity and goes straight into ``wd_in`` of the macro,
which needs 50 ps of setup under a 10% derate.

::

   u_compare.victim_pointer[2]$_SDFFE_PP0P_/QN      55.1
   _31942_/Y (AND4x2)                               665.2
   _32448_/Y (XOR2x2)                               853.7
   g_macro[0].u_sram.u_macro/wd_in[126]             921.9   required 865.0

This needs an RTL change: the row that a lookup writes back should leave a
register (the PUT entry) rather than the compare logic, or its parity should
be computed a stage earlier. Earlier versions of the RTL placed with +79 ps and
+14 ps, so the path came in with the latest bank changes.

=====================  ========
Figure                 Value
=====================  ========
Cells after placement  28,865
SLVT share             14.5%
Placed utilization     54.2%
Stages' time           synthesis 24 s, floorplan 4 s, grid 2 s, placement 31 to 40 s
=====================  ========
