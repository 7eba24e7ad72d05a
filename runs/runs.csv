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
007,2026-12-20,skua_rs,place,63.9,0,,263700,,,19683,"regions for each side's result buffers, injection points and bus ends; clk_agent 168.4"
007,2026-12-20,skua_rs,place,60.7,0,,211739,,,,trial: partition centre-bound pins at the inner corner (scratch copy of the partition flow)
007,2026-12-20,skua_rs,place,93.6,0,,53085,,,,trial: ring channel 23.76 um (past the limit); utilization 40.4%
007,2026-12-20,skua_rs,place,73.6,0,,9645,,,,trial: ring channel 35.91 um (past the limit); utilization 31.2%
007,2026-12-20,skua_rs,place,79.8,0,,227889,,,,trial: every partition signal pin at the inner corner; no regions
007,2026-12-20,skua_rs,place,126.2,0,,180377,,,,trial: no result buffers in the top (stand-in for buffers inside the partitions)
008,2026-12-20,skua_rs,cts,-11.5,-38.8,-91.9,,,,,register file clocks late and no rows for hold buffers at their pins
008,2026-12-20,skua_rs,cts,46.6,0,7.1,,,,,register file clocks two levels above the leaf on BUFx12f; gap rows under a soft blockage
010,2026-12-20,skua_rs,pdn,,,,,,,,estimated drop VDD 2.35% VSS 2.80% with each partition guessed at 50 mW; M5 straps offset onto the register files' gap
011,2026-12-20,filter_bank,final,52.1,0,13.6,,0,10751,,flow copy routed on the guides of grt.odb without a second global route; flow extraction; RC within 10% 32.0% (34.2% as routed now)
011,2026-12-20,filter_bank,final,27.7,0,13.1,,0,10751,,as above with detailed routing without timing; RC within 10% 41.0%
012,2026-12-20,filter_bank,final,61.3,0,14.0,,0,10731,,flow copy with clock gate pins 80 ps early at placement; flow extraction; misses place 10317 cts 1186
012,2026-12-20,filter_bank,final,80.1,0,13.9,,0,10792,,as above with setup_margin 45; misses place 9458 cts 66
012,2026-12-20,filter_bank,final,93.7,0,13.0,,0,10789,,as above with setup_margin 75; misses place 8706 cts 0
012,2026-12-20,filter_bank,final,97.7,0,11.5,,0,10844,,as above with place_setup_margin 135; misses place 72 cts 16
013,2026-12-20,skua_rs,place,73.6,0,,298094,,,,study base; global routing with a flat 0.30 reserve on M2-M7; clk_agent 192.8
013,2026-12-20,skua_rs,place,73.6,0,,267935,,,,study base; configured reserves (M2 0.30 M3/M4 0.20 M5-M7 0.15)
013,2026-12-20,skua_rs,place,73.6,0,,246183,,,,trial: reserves by layer M2 0.30 M3 0.15 M4 0.10 M5-M7 0.05
013,2026-12-20,skua_rs,place,73.6,0,,195902,,,,measurement only: no reserve on any layer; nearly all horizontal
013,2026-12-20,skua_rs,place,90.2,0,,137737,,,,trial: partition M6 strip 25 um open to the top; configured reserves
013,2026-12-20,skua_rs,place,90.2,0,,101534,,,,trial: partition M6 strip 25 um; reserves by layer
013,2026-12-20,skua_rs,place,115.6,0,,167856,,,,trial: centre-bound partition pins on its east edge; configured reserves
013,2026-12-20,skua_rs,place,115.6,0,,141786,,,,trial: centre-bound pins on the east edge; reserves by layer
013,2026-12-20,skua_rs,place,71.0,0,,249576,,,,trial: placement density 0.50 (regions stay at 0.70)
013,2026-12-20,skua_rs,place,87.1,0,,247853,,,,trial: one site of placement padding on each side
013,2026-12-20,skua_rs,place,71.0,0,,56887,,,,trial: M6 strip 25 um and east-edge pins; reserves by layer
013,2026-12-20,skua_rs,place,66.1,0,,35145,,,,trial: M6 strip 50 um; reserves by layer
013,2026-12-20,skua_rs,place,99.5,0,,34734,,,,trial: M6 strip 50 um and east-edge pins; reserves by layer; rest at the inner corners
013,2026-12-20,filter_bank,route,50.6,0,23.4,0,0,,,trial: M6 strip 25 um kept free for the top; extracted
013,2026-12-20,filter_bank,route,52.4,0,23.6,0,0,,,trial: M6 strip 50 um; extracted
013,2026-12-20,filter_bank,route,50.2,0,30.0,0,0,,,trial: M6 strip 50 um and centre-bound pins on the east edge; extracted; fast hold 10.6
009,2026-12-20,filter_bank,cts,54.3,0,15.0,,,10650,,slow and fast corners; SRAM clock pins on own buffers at register depth; hold at FF
009,2026-12-20,filter_bank,grt,43.2,0,15.0,0,,10682,,layer adjustments M2 0.25 M3/M4 0.15 M5/M6 0.10; overflow stops the stage
009,2026-12-20,filter_bank,route,47.9,0,11.1,0,0,10682,,extracted; detailed routing from the global route stage's guides
009,2026-12-20,filter_bank,signoff,54.9,0,12.0,0,0,10682,30756,full sign-off: 26 checks pass; gatesim open (top bench judges ports before reset acts)
014,2026-12-20,filter_bank,signoff,97.1,0,9.2,0,0,10771,24582,SIGNOFF PASS; stage margins held in the flow; bench judges ports from the fourth edge after power-up
015,2026-12-20,skua_rs,place,94.4,0,,,,,16611,clk_agent 168.7; current RTL and partition views; global routing not run (run 013)
016,2026-12-20,skua_rs,grt,,,,267935,,,,floorplan of run 015; first global route
016,2026-12-20,skua_rs,grt,,,,41843,,,,50 um M6 strip in each partition along its pin edge
016,2026-12-20,skua_rs,grt,,,,24854,,,,and reserves M3 0.15 M4 0.10 M5-M7 0.05
016,2026-12-20,skua_rs,grt,,,,13536,,,,and result pins outer and the rest inner on the north edge; regions sized by area
016,2026-12-20,skua_rs,grt,,,,4631,,,,and lookup/local/register/static pins on the east edge (80 um)
016,2026-12-20,skua_rs,grt,,,,3604,,,,and east span 140 um and south pins within 15 um of the channel
016,2026-12-20,skua_rs,grt,,,,1804,,,,and local results' mask rebuilt in the top; protocol RTL
016,2026-12-20,skua_rs,grt,-434.6,-38943.3,-85.9,1388,,,,first global route passes; timing before repair; noise repair then took 12580 buffers
016,2026-12-20,filter_bank,final,103.1,0,14.0,0,0,,25821,M6 strip and east-edge pins; protocol RTL; hold at FF
017,2026-12-20,filter_bank,signoff,96.5,0,10.2,0,0,5379,25821,SIGNOFF PASS; protocol RTL; M6 strip; east pins within 48 um of the corner; IR 0.52%
017,2026-12-20,skua_rs,grt,-17.3,-21.5,-0.0,1941,,,,partition clock pins re-balanced (shift 49.0 ps); hold repaired to 0 ps with 2014 buffers
017,2026-12-20,skua_rs,route,63.0,0,4.3,,2980,,,router stops after seven rounds; violations at the crossing of the channels
017,2026-12-20,skua_rs,signoff,62.0,0,4.3,,2980,4249,16573,SIGNOFF FAIL: routing lvs drc equiv rtl ir parasitics electrical; slack passes every mode and corner; IR 3.68%; power 190.7 mW with the partitions
018,2026-12-20,filter_bank,final,99.4,0,11.8,0,0,,25821,chains re-ordered by clock leaf after the tree; hold buffers 5704 to 1760; five threads
018,2026-12-20,filter_bank,signoff,98.0,0,12.6,0,0,5017,25821,SIGNOFF PASS; IR 0.52%; power 37.8 mW; same final DEF as the five-thread rebuild
018,2026-12-20,skua_rs,route,,,,,66,,,crossing held to 50/60/75/85% of M2-M5 for global routes; violations left at the end of the south pin spans
018,2026-12-20,skua_rs,route,-35.2,-107.4,9.4,,0,,,plus a 45% density cap where the south pin spans end; clean after 19 rounds
018,2026-12-20,skua_rs,eco,23.2,0,9.4,,0,,,repair on the routed top; port buffers for agent_in_ready and reg_ack; scan_en tree timed for slew
018,2026-12-20,skua_rs,signoff,44.5,0,8.3,,0,4115,16573,SIGNOFF PASS; IR 1.57%; 190.4 mW with the partitions; flat setup +44.1 hold +1.4
022,2026-12-20,filter_bank,final,77.5,0,33.9,,0,,,first pass: result_local_flit[111:80] gone (A1.7); fitted layer table in every stage; detailed routing held to the guides' layers; flow figures
022,2026-12-20,skua_rs,grt,,,,20 edges short,,,,first pass: partition outline re-derived then frozen; global route 20 gcell edges short of physical tracks at the south end of the partitions' east pin span
022,2026-12-20,skua_rs,grt,,,,0 edges short,,,,partition east-edge pins in groups (local results; lookups; register and static): 578 mm of wire as run 018
022,2026-12-20,skua_rs,route,-227.0,-15815.2,20.4,,0,,,first pass: detailed routing held to the guides' layers; routed clean; routed repair left -175.5 ps
022,2026-12-20,filter_bank,final,93.2,0,26.3,,0,,,second pass: refitted table; 50 ps placement allowance; flow figures
022,2026-12-20,filter_bank,signoff,101.8,0,12.3,,0,5028,25449,SIGNOFF PASS; IR 0.49%; 37.96 mW; RC 43.6%; stage margins 5 / 3 endpoints over
022,2026-12-20,skua_rs,cts,60.5,0,12.0,,,,,second pass: trunk on M6-M7; two BUFx4 in front of each partition clock pin at the tree stage; no hold repair on global routes
022,2026-12-20,skua_rs,route,-66.9,-2046.8,-2.8,,0,,,second pass: detailed routing by slack; held to the guides' layers the same routes gave -210.4 ps
022,2026-12-20,skua_rs,eco,18.2,0,1.7,,0,,,"routed repair on the extraction, 2 rounds; 1677 hold buffers in all (4628 in run 018)"
023,2026-12-21,filter_bank,release,101.8,0,12.3,,0,5028,25449,SIGNOFF PASS with --release on run 022's layouts (commit 202d0dd); a clean rebuild of commit ffa6a05 gave the same DEF and the same sign-off figures
023,2026-12-21,skua_rs,release,20.4,0,4.3,,0,3711,16574,SIGNOFF PASS with --release on run 022's layouts (commit 202d0dd); a clean rebuild of commit ffa6a05 gave the same DEF and the same sign-off figures; hand-off views check 0.0 ps
024,2026-12-21,filter_bank,signoff,72.5,0,14.3,,0,5038,25449,third pass (ebdb9dd): SIGNOFF PASS; IR 0.49%; 38.09 mW; stage margins 0 / 0 over; RC 43.1%
024,2026-12-21,skua_rs,eco,74.0,0,11.7,,0,,,fifth build (f87b789): flow's own extraction; eco keeps 20 ps of hold; two late leaves' tree level taken out
024,2026-12-21,skua_rs,signoff,71.0,0,-2.2,,0,,16574,"hold at FF -2.2 ps on three scan links (slack group, rebuilt in run 026); the full run was cut off by the machine's shutdown; stage margins 15 / 0 over; RC 36.6%"
026,2026-12-21,filter_bank,signoff,72.5,0,14.3,,0,5038,25449,run 024's partition rebuilt byte for byte on a new machine; SIGNOFF PASS and release bars
026,2026-12-21,skua_rs,hold,41.3,0,11.7,,0,,,new hold stage on an extraction made as sign-off's: 33 buffers for 23 endpoints under 10 ps; routed clean in two calls; flow's own extraction
026,2026-12-21,skua_rs,signoff,72.3,0,10.8,,0,3903,16574,sign-off slack and every other check pass; flat +65.6 / +10.7; stage margins 17 / 2 over; RC 36.0%
027,2026-12-22,skua_rs,hold,-102.5,-534.3,5.6,,0,,18767,ECO with the floorplan's own strips (11 and 16 rows): staging buffer in the north strip; open extractor after the hold stage; six threads
027,2026-12-22,skua_rs,hold,16.7,0,8.8,,0,,18767,ECO with the frozen strips; partition pins moved by the pin placer (frozen check failed); six threads
027,2026-12-22,filter_bank,signoff,105.4,0,14.5,,0,5176,26461,ECO with the frozen pins; SIGNOFF OPEN: mutants 24 of 30 (26 needed); every other check passes
027,2026-12-22,skua_rs,signoff,8.3,0,9.9,,0,4459,18767,"ECO with frozen outline and pins; SIGNOFF FAIL on clocks (port registers 66.3 ps, clock slew 117 ps at TT); 2 slew pins open; every other check passes"
028,2026-12-22,skua_rs,cts,,,,,,,18767,"ECO top; late port-register leaf fed from higher up: estimated spread 25.3 to 7.0 ps, no port clock buffer"
028,2026-12-22,filter_bank,signoff,105.4,0,14.5,,0,5176,26461,ECO partition rebuilt as run 027 with the new bench; SIGNOFF PASS; mutants 27 of 30
028,2026-12-22,skua_rs,signoff,21.7,0,9.1,,0,4287,18767,ECO top; SIGNOFF PASS; port registers 13.7 ps at SS; clock slew 36.7 ps at TT; worst slew 0.3184 ns
029,2026-12-22,skua_rs,grt,-250.4,,,"3656 edges short",,,,"ECO second change, one list per home with the permission registered from the port's flit"
029,2026-12-22,skua_rs,route,3.1,,,"1293 edges short",16685,,,"eight lists with a first flag per position; detailed routing left 16,685 violations"
029,2026-12-22,skua_rs,grt,26.2,0,,"127 edges short",,,,"four lists with first and last registers"
029,2026-12-22,filter_bank,signoff,100.1,0,13.7,,0,5166,26706,"ECO second change; scan-enable nets repaired at the global route (GRT_DESIGN_MARGIN 30); SIGNOFF PASS, and with --release; mutants 27 of 30, 19 of 20"
029,2026-12-22,skua_rs,signoff,31.6,0,4.7,,,,18903,"ECO second change; electrical FAIL on 2 slew pins (0.3746 ns at SS) on nets that the final stage's reroute detoured; drc verdict not in"
030,2026-12-23,skua_rs,final,50.5,0,6.3,,0,,,"final stage reads slew after the reroute: 2 detoured nets routed again alone, 16 cells from repair_design; 0 pins over in the flow's extraction"
030,2026-12-23,filter_bank,signoff,100.1,0,13.7,,0,5166,26706,"run 029's partition, its GDS streamed again from the same DEF; SIGNOFF PASS"
030,2026-12-23,skua_rs,signoff,29.4,0,4.9,,0,4366,18903,"ECO top; SIGNOFF PASS; worst slew 0.3093 ns; port registers 23.3 ps at SS; mutants 28 of 30, 19 of 20"
031,2026-12-23,skua_rs,bench,,,,,,,,"full-set window on seeds 1 to 200 (make full-set-seeds): release 9, ECO 14 (9 in Verilator) windows with 1 to 3 dispatch retries of 6,400 offered; Verilator seed 193 of the ECO fails on the bench's tag reuse"
032,2026-12-23,skua_rs,preplace,,,,,,,24212,"ECO third change trial: a chain of positions for each bank, a bank register and comparator at every position; top-level region 116.6%, placement refused"
032,2026-12-23,skua_rs,grt,,,,"2215 edges short",,,19940,"trial: four lists lent to one bank each beside the four group lists; top-level region 88.0%; fails the bank_order run"
032,2026-12-23,skua_rs,grt,,,,"6123 gcell edges short",,,22366,"trial: 128 bank marks a bus and 16 group lists, side regions sized at 0.65 density; after global routing's repair"
032,2026-12-23,skua_rs,route,-216.8,,,,33634,,19963,"trial: 64 bank marks a bus and the four group lists, side regions at 0.65; detailed routing left 33,634 violations; Verilator bank_order 26.6% passed on"
032,2026-12-23,skua_rs,grt,,,,"4273 gcell edges short",,,19963,"the same at the frozen 0.55 density; stopped at the first global route"
032,2026-12-23,skua_rs,final,10.1,0,7.2,,0,,18927,"ECO third change, the dispatch's credit rule alone; 464 router violations after route, 0 after the eco and hold stages"
032,2026-12-23,filter_bank,signoff,100.1,0,13.7,,0,5166,26706,"run 029's partition rebuilt byte for byte, new bench; SIGNOFF PASS, and with --release"
032,2026-12-23,skua_rs,signoff,21.7,0,8.3,,0,4320,18927,"ECO third change; SIGNOFF PASS, and with --release; worst slew 0.3195 ns; clock slew 58.8 ps at TT; port registers 24.1 ps; mutants 28 of 30, 19 of 20"
033,2026-12-26,skua_rs,place,-187.9,,,,,,23209,"ECO fourth change trial: chains of slot positions for each bank, bank compared in the cycle; strips grown at 53%; copy decision 200 ps longer"
033,2026-12-26,skua_rs,grt,,,,"11887 edges short",,,23209,"the same; chains placed freely across the south strip, links through the vertical channel"
033,2026-12-26,skua_rs,route,,,,,52137,,23209,"a 4.05 um column each side at 53%, chains at 70%, compares registered from the port; router stopped after 5 passes (M5 and M7 shorts in the columns)"
033,2026-12-26,skua_rs,route,,,,,12058,,23209,"south strip grown at 53% with the chains at its ends; repeaters of their links filled the mouth of the vertical channel; 12,684 after the eco stage"
033,2026-12-26,skua_rs,route,,,,,12220,,23209,"chain regions over the whole south strip with their logic cones; all at the mouth of the vertical channel"
033,2026-12-26,skua_rs,route,-182.0,,-6.7,,1058,,23209,"an 8.64 um column each side, no setup repair on the global routes; the eco stage stayed near 1,250 violations"
033,2026-12-26,skua_rs,route,20.5,0,-29.3,,5432,,23209,"the same with the rest of each column kept free and setup repair on the global routes; the mouth of the vertical channel"
033,2026-12-26,skua_rs,route,18.2,0,-1.6,,3105,,23209,"the same with the pin-end density at 30%"
033,2026-12-26,skua_rs,route,26.8,0,11.4,,22,,23209,"the same with the M7 to M9 straps moved with the partitions"
033,2026-12-26,filter_bank,signoff,100.1,0,13.7,,0,5166,26706,"run 029's partition rebuilt byte for byte; SIGNOFF PASS, and with --release"
033,2026-12-26,skua_rs,eco,54.8,0,-22.8,,,,23209,"columns of 8.64 um, straps moved: 40 buffers and 725 hold buffers on the extracted routes"
033,2026-12-26,skua_rs,hold,,,,,19,,23209,"four router calls, the later ones with the violating nets' wires destroyed; 19 violations left at the mouth of the vertical channel"
033,2026-12-26,skua_rs,final,,,,,,,23209,"the reroute of the final stage's slew repair did not converge (1,100 to 3,100 violations a pass) and was stopped; not signed off"
034,2026-12-27,skua_rs,grt,,,,6405,,,24508,"run 033's column floorplan and scripts: vertical congestion 1,166 at the mouth of the vertical channel, 0 on run 032's top laid out again"
034,2026-12-27,skua_rs,grt,-160.6,,,24671,,,24508,"regions holding the local result buffers beside their ports: the dispatch moved south; not kept"
034,2026-12-27,skua_rs,route,,,,,,,24508,"cell density held to 45%, 35%, 45% with pin-end 45%, 55% south of the mouth: 3,489 to 26,479 violations after five passes against 1,540; not kept"
034,2026-12-27,skua_rs,route,26.8,0,-13.5,,22,,24508,"the kept layout; 15 violations at the mouth, 7 at the partitions' edges"
034,2026-12-27,skua_rs,hold,23.1,0,10.1,,2,,24508,"eco stage 40 buffers and 725 hold buffers (52 violations); hold stage 69 cells, router calls left 12, 12, 2, 2"
034,2026-12-27,skua_rs,final,25.3,0,9.6,,0,,24508,"finishing stage of 6e6c106: 102 nets routed again, 0 violations; slew rounds 23, 3, 0 misses, each routed clean"
034,2026-12-27,skua_rs,signoff,27.4,0,10.6,,0,5539,24508,"all checks pass but the die area goal (100,652 um2, at most 96,400): SIGNOFF OPEN with the miss in signoff/pending"
034,2026-12-27,filter_bank,signoff,100.1,0,13.7,,0,5166,26706,"run 029's partition rebuilt byte for byte; SIGNOFF PASS on the current sources"
035,2026-12-27,skua_rs,cts,10.1,0,,,,,24508,"reset synchronizers' trees do-not-touch from the tree stage on (73 nets, 70 buffers); 32 ps lost at u_cw_bus.bounce_marks[1] against 130 ps on run 034"
035,2026-12-27,skua_rs,grt,-31.4,-87.1,,0,,,24508,"no edge short after repair; 5,056 tracks over 115% (5,966 on run 034)"
035,2026-12-27,skua_rs,route,5.9,0,-31.2,,0,,24508,"0 router violations after its passes"
035,2026-12-27,skua_rs,hold,3.0,0,10.0,,0,,24508,"hold stage of 6c913e8: +6.8 ps setup before, +3.0 after the hold repair; sign-off +4.7 ps, flat timing -12.6 ps; not kept"
035,2026-12-27,skua_rs,hold,18.5,0,10.0,,0,,24508,"hold stage of abf3a52: setup repaired to +20.0 ps before the hold repair, one router call, no violation; aimed at 35 ps (+16.8) and with more area allowed (+18.0) not kept"
035,2026-12-27,skua_rs,signoff,16.2,0,10.1,,0,5627,24508,"all checks pass but the die area goal: SIGNOFF OPEN; stage margins 3 / 1 over; flat timing -0.5 ps setup at SS"
036,2026-12-28,skua_rs,hold,2.5,0,10.0,,0,,,"hold stage of f779c3b on run 035's eco stage: 4 hold buffers on paths under 25 ps removed (+6.8 -> +14.2 ps), setup repaired to +25.2 ps on sign-off's kind of extraction; one router call, no violation; WNS on the layout tool's own extraction (u_ccw_bus.out_flit[92])"
036,2026-12-28,skua_rs,signoff,23.8,0,10.1,,0,5626,24508,"all checks pass but the die area goal: SIGNOFF OPEN, and --release fails that goal alone; stage margins 2 / 1 over; flat timing +5.7 ps setup at SS, +10.2 ps hold at FF; make signoff from a clean checkout of be6d0e0 ran to its end"
037,2026-12-28,skua_rs,signoff,23.8,0,10.1,,0,5626,24508,"make signoff from a clean checkout of 3142e0f ran to its end: four layouts byte for byte as in run 036, ECO top SIGNOFF OPEN on the die area goal alone, 7 failed steps all in signoff/pending; no new layout; staging buffer and home dispatch studied for the outline: at most 23 um2 more, 283 um2 found of 355 needed"
