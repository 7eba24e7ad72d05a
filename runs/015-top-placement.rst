Top placement with the current RTL
==================================

The top was placed again with the RTL and flow of commit 9c86da6 (``make
skua_rs-place``, three threads), after the partition's stage-margin changes
and with the partition's routed views. The three injection points per bus,
the placement regions of each side and the setup repair at placement are those
of runs 006 and 007.

::

   place clk_agent 168.7 0.0 0 666
   place clk_reg 5795.5 0.0 0 207
   place clk_ring 94.4 0.0 0 12658
   utilization 52.8% at the floorplan, 57.9% placed (target 53%, core 252.61 x 349.38 um)
   ring channel 11.88 um, vertical channel 11.99 um
   check_floorplan skua_rs: PASS (0 faults)
   slvt_share: 783 of 20550 cells SLVT (3.8%, limit 28%) PASS

Placement meets the placement goals of -47 ps on clk_ring and -42 ps on
clk_agent with room to spare. Global routing was not run on this placement;
the overflow of the same floorplan is given by run 013, and the flow's global
route stage stops on it.
