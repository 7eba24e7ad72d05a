run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,2026-12-19,filter_bank,synth,,,,,,10434,30627,first synthesis at PUT_ENTRIES 32; 6632 flops; area includes the four SRAMs
001,2026-12-19,skua_rs,synth,,,,,,3775,15756,first synthesis; banks as black boxes; area includes the four register files
002,2026-12-19,filter_bank,place,48.2,0,,,,,30627,FAx1 allowed
002,2026-12-19,skua_rs,place,-717.9,-56821.1,,,,,15756,FAx1 allowed; clk_agent -862.5
002,2026-12-19,filter_bank,place,79.1,0,,,,,30951,FAx1 barred
002,2026-12-19,skua_rs,place,-175.3,-34718.2,,,,,16153,FAx1 barred; clk_agent -56.0
003,2026-12-19,filter_bank,synth,,,,,,9085,22013,PUT_ENTRIES 24 trial
003,2026-12-19,filter_bank,synth,,,,,,9465,24363,PUT_ENTRIES 28 trial
003,2026-12-19,filter_bank,synth,,,,,,9827,26498,PUT_ENTRIES 32 (RTL default)
004,2026-12-19,filter_bank,place,-56.9,-274.6,,,,10631,26498,14 failing endpoints; all SRAM write data
005,2026-12-19,skua_rs,place,-437.9,-71179.3,,,,5016,16095,clk_agent -197.6; area is own cells and register files
006,2026-12-19,skua_rs,place,-901.1,-341004.9,,452547,,4875,,register files in a north strip (R90); vertical channel 5.5 um; dropped
006,2026-12-19,skua_rs,place,-946.8,-36721.4,,,,,,result buffer regions; dropped
006,2026-12-19,skua_rs,place,50.1,0,,254613,,4572,19455,setup repair at placement; clk_agent 96.1; margins for ring pins; gap rows cut
007,2026-12-20,skua_rs,place,95.4,0,,277039,,,,injection points in the RTL; no regions; clk_agent 212.3
007,2026-12-20,skua_rs,place,63.9,0,,263700,,,19683,regions for each side's result buffers, injection points and bus ends; clk_agent 168.4
007,2026-12-20,skua_rs,place,60.7,0,,211739,,,,trial: partition centre-bound pins at the inner corner (scratch copy of the partition flow)
007,2026-12-20,skua_rs,place,93.6,0,,53085,,,,trial: ring channel 23.76 um (past the limit); utilization 40.4%
007,2026-12-20,skua_rs,place,73.6,0,,9645,,,,trial: ring channel 35.91 um (past the limit); utilization 31.2%
007,2026-12-20,skua_rs,place,79.8,0,,227889,,,,trial: every partition signal pin at the inner corner; no regions
007,2026-12-20,skua_rs,place,126.2,0,,180377,,,,trial: no result buffers in the top (stand-in for buffers inside the partitions)
008,2026-12-20,skua_rs,cts,-11.5,-38.8,-91.9,,,,,register file clocks late and no rows for hold buffers at their pins
008,2026-12-20,skua_rs,cts,46.6,0,7.1,,,,,register file clocks two levels above the leaf on BUFx12f; gap rows under a soft blockage
010,2026-12-20,skua_rs,pdn,,,,,,,,estimated drop VDD 2.35% VSS 2.80% with each partition guessed at 50 mW; M5 straps offset onto the register files' gap
