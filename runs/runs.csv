run,commit,outline,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
001,11456b9-dirty,main,global,-19.3,-19.3,-3.7,169,,9923.4,52.62,scan on the committed floorplan; placement only
001,11456b9-dirty,main,repaired,-23.4,-24.1,-3.7,189,,9925.3,52.63,scan on the committed floorplan; placement only
001,11456b9-dirty,main,detailed,-18.0,-18.0,-3.8,221,,9925.3,52.63,scan on the committed floorplan; placement only
001,11456b9-dirty,short,global,0.8,0.0,-5.4,138,,9935.7,56.20,scan on the committed floorplan; placement only
001,11456b9-dirty,short,repaired,34.6,0.0,-5.4,105,,9939.0,56.21,scan on the committed floorplan; placement only
001,11456b9-dirty,short,detailed,46.4,0.0,-5.4,230,,9939.0,56.21,scan on the committed floorplan; placement only
002,11456b9-dirty,main,global,35.0,0.0,-10.5,126,,9926.6,52.63,shadow MY with a channel; RVT barred; placement only
002,11456b9-dirty,main,repaired,35.0,0.0,-10.5,111,,9930.8,52.65,shadow MY with a channel; RVT barred; placement only
002,11456b9-dirty,main,detailed,64.7,0.0,-10.9,107,,9930.8,52.65,shadow MY with a channel; RVT barred; placement only
002,11456b9-dirty,short,global,31.8,0.0,-10.8,1054,,9928.6,56.17,shadow MY with a channel; RVT barred; placement only
002,11456b9-dirty,short,repaired,37.2,0.0,-10.8,1119,,9943.9,56.23,shadow MY with a channel; RVT barred; placement only
002,11456b9-dirty,short,detailed,48.3,0.0,-11.1,1286,,9943.9,56.23,shadow MY with a channel; RVT barred; placement only
003,11456b9-dirty,main,global,9.1,0.0,-10.0,100,,9923.6,52.62,M5 and M6 straps every 10.8 um; placement only
003,11456b9-dirty,main,repaired,9.1,0.0,-10.0,93,,9929.6,52.64,M5 and M6 straps every 10.8 um; placement only
003,11456b9-dirty,main,detailed,20.2,0.0,-10.1,88,,9929.6,52.64,M5 and M6 straps every 10.8 um; placement only
003,11456b9-dirty,short,global,14.0,0.0,-10.8,172,,9902.6,56.07,M5 and M6 straps every 10.8 um; placement only
003,11456b9-dirty,short,repaired,14.0,0.0,-10.8,178,,9912.5,56.11,M5 and M6 straps every 10.8 um; placement only
003,11456b9-dirty,short,detailed,23.0,0.0,-11.1,144,,9912.5,56.11,M5 and M6 straps every 10.8 um; placement only
004,11456b9-dirty,main,global,21.9,0.0,-6.4,56,,9896.6,52.52,shadow back in R0; not taken; placement only
004,11456b9-dirty,main,repaired,21.9,0.0,-6.4,71,,9898.4,52.52,shadow back in R0; not taken; placement only
004,11456b9-dirty,main,detailed,35.0,0.0,-6.6,176,,9898.4,52.52,shadow back in R0; not taken; placement only
004,11456b9-dirty,short,global,12.0,0.0,-5.4,187,,9877.8,55.97,shadow back in R0; not taken; placement only
004,11456b9-dirty,short,repaired,12.0,0.0,-5.4,213,,9879.9,55.97,shadow back in R0; not taken; placement only
004,11456b9-dirty,short,detailed,21.4,0.0,-5.8,209,,9879.9,55.97,shadow back in R0; not taken; placement only
005,4523f61-dirty,main,cts,3.1,0.0,-464.3,,,10456.9,54.79,macro clocks on the nearest ungated leaf net; margin 10; not taken
005,4523f61-dirty,main,cts,29.4,0.0,10.0,,,10588.0,55.28,own macro clock buffers; hold margin 10; no delay cells
005,4523f61-dirty,main,cts,29.9,0.0,6.0,,,10476.0,54.86,own macro clock buffers; hold margin 5; no delay cells
005,4523f61-dirty,main,cts,9.4,0.0,6.1,,,10321.0,54.27,own macro clock buffers; hold margin 5; delay cells for setup and hold
005,4523f61-dirty,main,cts,27.6,0.0,6.0,,,10322.7,54.28,own macro clock buffers; hold margin 5; delay cells for hold; taken
006,4523f61-dirty,main,cts,21.0,0.0,6.1,,,10319.6,54.26,first pass to GDS; output buffers on scan_out
006,4523f61-dirty,main,global_route,25.2,0.0,6.7,52,,10474.9,54.85,overflow is edges over the adjusted capacity; none short of tracks
006,4523f61-dirty,main,detailed_route,,,,,0,10474.9,54.85,router violations; 0 antenna violations
006,4523f61-dirty,main,final,35.1,0.0,5.3,,0,10474.9,54.85,extracted; each corner read its own SPEF
006,4523f61-dirty,main,signoff,49.0,,5.1,,0,10474.9,54.85,sign-off slack electrical clocks placement routing antenna macros grid; partial run passed
007,e1a9588-dirty,main,signoff,46.6,,4.5,,0,,,grid over the macros and denser M8 M9 mesh; sign-off IR 1.59% VDD 1.64% VSS; setup and hold from sign-off
008,e1a9588-dirty,main,final,27.2,0.0,-7.5,,0,,,before the ECO stage; sign-off hold -0.7 ps at FF
008,e1a9588-dirty,main,final,27.2,0.0,5.1,,0,,,after the ECO stage (8 cells); sign-off hold +4.6 ps at FF
009,e1a9588,main,signoff,54.6,,-0.7,,0,10569.0,54.94,first whole sign-off; failed structure slack record; IR 7.96% open
010,b8d9471,main,global_route,16.3,0.0,5.7,,,10596.7,54.99,synchronous reset assertion; before the image register
010,b8d9471,main,signoff,29.7,,4.6,,0,10597.2,54.99,every check passed but the stale IR pending row
010,b8d9471,short,global_route,-24.4,-41.7,5.7,,,10560.5,58.52,image path of the shadow missed; detailed route held back
010,c083163,main,global_route,11.6,0.0,5.0,,,10785.2,55.14,frozen RTL
010,c083163,main,final,18.0,0.0,5.0,,0,10786.3,55.14,ECO 14 delay cells
010,c083163,main,signoff,23.0,,4.4,,0,10786.3,55.14,SIGNOFF PASS; IR 1.62%
010,c083163,short,global_route,26.0,0.0,5.0,,,10907.2,59.29,frozen RTL
010,c083163,short,final,24.8,0.0,5.0,,0,10908.1,59.30,ECO 8 delay cells
010,c083163,short,signoff,50.5,,4.6,,0,10908.1,59.30,SIGNOFF PASS; IR 1.79%
011,c6ab1b1,main,global_route,11.6,0.0,5.0,,,10785.2,55.14,outline fixed in the settings; same layout as run 010
011,c6ab1b1,main,final,18.0,0.0,5.0,,0,10786.3,55.14,ECO 14 delay cells
011,c6ab1b1,main,signoff,23.0,,4.4,,0,10786.3,55.14,SIGNOFF PASS; IR 1.61% with centred feed points
011,c6ab1b1,short,global_route,24.1,0.0,5.0,,,10808.8,59.13,18 rows (6.27%) removed; die 72.630 um
011,c6ab1b1,short,final,29.6,0.0,5.0,,0,10809.7,59.14,ECO 11 delay cells
011,c6ab1b1,short,signoff,35.7,,4.6,,0,10809.7,59.14,SIGNOFF PASS; IR 1.78%
012,2c07fd6,main,signoff,23.0,,4.4,,0,10786.3,55.14,release run from a clean clone; SIGNOFF PASS with --release
012,2c07fd6,short,signoff,35.7,,4.6,,0,10809.7,59.14,release run from a clean clone; SIGNOFF PASS with --release
013,d9f65a1,main,global_route,13.9,0.0,5.2,,,10478.5,53.99,hold padded only under the margin; chains ordered by clock leaf; RVT delay cells
013,d9f65a1,main,final,29.9,0.0,5.0,,0,10462.8,53.93,ECO took off 663 hold buffers and put back 402 cells; 37 more in two rounds
013,d9f65a1,main,signoff,42.6,,0.4,,0,10462.8,53.93,SIGNOFF PASS; 1540 hold buffers (release 1.0: 5767); 88.95 mW
013,d9f65a1,short,global_route,17.9,0.0,5.1,,,10490.8,57.86,hold padded only under the margin; chains ordered by clock leaf; RVT delay cells
013,d9f65a1,short,final,28.8,0.0,5.0,,0,10479.7,57.82,ECO took off 575 hold buffers and put back 369 cells; 36 more in two rounds
013,d9f65a1,short,signoff,44.9,,1.0,,0,10479.7,57.82,SIGNOFF PASS; 1396 hold buffers (release 1.0: 5496); 89.34 mW
014,9334282,main,signoff,42.6,,0.4,,0,10462.8,53.93,release run from a clean clone; SIGNOFF PASS with --release
014,9334282,short,signoff,44.9,,1.0,,0,10479.7,57.82,release run from a clean clone; SIGNOFF PASS with --release
015,2f357ac,main,signoff,35.8,,-1.1,,0,10535.6,54.20,first layouts with spare cells; hold missed by 1.1 ps behind u_return_gate on sign-off's extraction
015,2f357ac,short,signoff,,,-2.0,,0,,,first layouts with spare cells; 4 hold ends missed behind u_return_gate; run stopped after the slack check
015,1df76bc,main,final,24.9,0.0,5.0,,0,10535.7,54.20,ECO on sign-off's extraction put 2 delay cells in; 1369 hold buffers
015,1df76bc,main,signoff,35.8,,2.9,,0,10535.7,54.20,SIGNOFF PASS; 30 spare groups of 512 cells; port cells within 18.4 um; 89.30 mW
015,1df76bc,short,final,27.2,0.0,5.0,,0,10543.3,58.07,ECO on sign-off's extraction put 17 delay cells in; 1445 hold buffers
015,1df76bc,short,signoff,41.4,,2.8,,0,10543.3,58.07,SIGNOFF PASS; 30 spare groups of 512 cells; port cells within 17.4 um; 89.35 mW
016,bcf38be,main,signoff,35.8,,2.9,,0,10535.7,54.20,release run from a clean clone; SIGNOFF PASS with --release
016,bcf38be,short,signoff,41.4,,2.8,,0,10543.3,58.07,release run from a clean clone; SIGNOFF PASS with --release
017,41ef533,rev1,rtl,,,,,,8614.4,,revision 1 at RTL: bench coverage and mutants pass on the patched copy (99.8% and 99.5%; 30 of 30 and 20 of 20); reference netlist 61741 cells; fits 15 spare cells; not laid out
018,a2a7935,main_rev1,signoff,34.7,,2.8,,0,10535.7,54.20,revision 1 in metal on 22 spare cells; SIGNOFF PASS with --record and [frozen] 0 changes; 75 nets rerouted; 13 masks M1-M7 V1-V6; 89.305 mW
018,3422ba5,short_rev1,signoff,41.4,,2.8,,0,10543.3,58.07,revision 1 in metal on 22 spare cells; SIGNOFF PASS with --record and [frozen] 0 changes; 55 nets rerouted; 13 masks M1-M7 V1-V6; 89.35 mW
019,4f3543a,main,signoff,35.8,,2.9,,0,10535.7,54.20,release run of 1.3 from a clean clone; revision 0 rebuilt byte for byte; SIGNOFF PASS with --release
019,4f3543a,short,signoff,41.4,,2.8,,0,10543.3,58.07,release run of 1.3 from a clean clone; SIGNOFF PASS with --release; the run went on to revision 1
019,4f3543a,main_rev1,signoff,34.7,,2.8,,0,10535.7,54.20,release run of 1.3 from a clean clone; SIGNOFF PASS with --release; the short outline's revision 1 was not reached
020,7620cae,main,final,28.9,0.0,5.0,,,10575.7,54.35,revision 1 with the five port mends from the RTL; flow's own final report after the sign-off extraction's hold ECO; sign-off not run
020,7620cae,short,final,28.3,0.0,5.0,,,10588.7,58.25,revision 1 with the five port mends from the RTL; flow's own final report after the sign-off extraction's hold ECO; sign-off not run
021,8f6bcc5,main,signoff,52.3,,2.6,,0,10590.6,54.41,mended revision 1 RTL; clock root beside its pin; SIGNOFF PASS with --record
021,8f6bcc5,short,signoff,53.5,,2.9,,0,10588.7,58.25,mended revision 1 RTL; layout as in run 020; SIGNOFF PASS with --record
022,77b1c9d,main,signoff,52.3,,2.6,,0,10590.6,54.41,release 1.4 from a clean clone; SIGNOFF PASS with --release; final DEF and netlist equal to run 021's
022,77b1c9d,short,signoff,53.5,,2.9,,0,10588.7,58.25,release 1.4 from a clean clone; SIGNOFF PASS with --release; figures equal to run 021's
023,593b263,rtl,bench,,,,,,,,read and write choice checked at the DFI; bench 12 pass; coverage 99.8% and 99.6%; mutants 30 of 30 and 20 of 20 (96 and 99 caught); not laid out
024,ae61ef0,rtl,bench,,,,,,,,cases for mutant draws 2 and 3: draw 2 27 of 30 and 18 of 20 (bench of 2c48045); draw 3 29 of 30 and 18 of 20; default 30 of 30 and 20 of 20; CI 12 of 12 in 766 s; not laid out
025,7d7f77f,main,signoff,49.6,,2.6,,0,10640.4,54.60,lead before each REFA; spare flop released for ECO delay cells; SIGNOFF PASS with --record; mutants 29 of 30 and 20 of 20
025,7d7f77f,short,signoff,38.5,,2.4,,0,10657.0,58.53,lead before each REFA; flow clock check fails (port register 31.0 ps from mean at SS against 30); SIGNOFF PASS with --record
025,c94f65c,rtl,bench,,,,,,,,check of the commands in the lead; mutants 30 of 30 and 20 of 20 (mutant 5 caught); not laid out
026,356b306,main,signoff,33.3,,3.3,,0,10629.1,54.55,metadata beat on a clock gate of its own; flow clock check passes; SIGNOFF PASS with --record; mutants 30 of 30 and 20 of 20
026,356b306,short,signoff,25.8,,3.9,,0,10619.5,58.38,metadata beat on a clock gate of its own; port registers 21.6 ps from the mean (flow, SS); SIGNOFF PASS with --record
027,2ccdb73,rtl,bench,,,,,,,,one RD or WR per unused row in the lead; long-RL case fails at 95f5893 and passes; mutants 30 of 30 and 20 of 20
027,2ccdb73,main,signoff,29.2,,3.1,,0,10647.1,54.62,one RD or WR per unused row in the lead; SIGNOFF PASS with --record; flow port registers 17.1 ps from the mean
027,2ccdb73,short,signoff,32.4,,3.5,,0,10641.1,58.46,one RD or WR per unused row in the lead; SIGNOFF PASS with --record; IR 1.95%
