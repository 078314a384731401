run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit_note
tile_place_1,rdu_tile,global_place,-912.1,,,,,3618,22147,provisional tile netlist; scan_en free in func SDC; fixed by case analysis
tile_place_2a,rdu_tile,place,0.2,0.0,,,,3821,20147,ABC target 943 ps; global place -174.9 ps; 1111 Vt swaps
tile_place_2b,rdu_tile,place,1.5,0.0,17.6,,,3690,20147,ABC target 471 ps; global place -60.2 ps; scan_en unbuffered
tile_place_3,rdu_tile,place,-3.5,-20.5,17.5,,,3763,23622,current RTL; pins track fix; scan_en tree; ideal clock
top_place_1,rdu_top,floorplan,,,,,,,,stand-in 90 um tile and stub netlist; grid connected; tile halos fill the channels
top_place_2,rdu_top,place,-223.4,-355.0,18.2,,,,,no rows in any channel; reset copies far from their tiles
top_place_3,rdu_top,place,-773.4,-10756.9,19.1,,,,,rows between tile columns; scan_en timed in func against unrepaired tile views
top_place_4a,rdu_top,place,2.6,0.0,18.9,,,,,func holds scan_en and the flow frees it for repair; tile views from placement; 12 slew violations
top_place_4b,rdu_top,place,2.6,0.0,18.9,,,3634,22418,second repair_design; no slew violations
top_place_5a,rdu_top,place,0.9,0.0,24.0,,,3650,22547,tile 88.3 um; one flop ORs 32 row overflows across the west band
top_place_5b,rdu_top,place,11.5,0.0,18.8,,,3605,22039,overflow collected per tile row; scan budgets in func; scan not stitched; ideal clock
tile_place_4,rdu_tile,place,4.5,0.0,17.5,,,3617,21873,element selects decoded in the tile's input registers; ideal clock
top_place_6,rdu_top,place,6.9,0.0,18.2,,,3606,22059,tile of run 4 (89.2 um); ideal clock; top scan not stitched
synth_1,rdu_tile,synth,,,,,,3077,20235,SLOTS = 4 kept; 15672 cells at SLOTS = 3 (earlier RTL)
synth_1,rdu_top,synth,,,,,,,17648,own cells with the tile as a black box
tile_route_1a,rdu_tile,cts,-87.1,,-70.3,,,,,first tree before repair; first-level clock nets 80 um long with 14 to 17 leaf buffers
tile_route_1b,rdu_tile,cts,6.9,0.0,5.4,,,4206,26094,buffer every 20 um on the tree; hold margin 8 ps with 3046 HB4xp67
tile_route_1c,rdu_tile,global_route,-2.4,-9.9,6.1,0,,,,no overflow; 213 more hold buffers after setup repair; detailed route unfinished
top_scan_1,rdu_top,place,5.5,0.0,18.2,,,3634,22204,top chains stitched after global placement; 16 chains of 4 tile chains and 389 or 390 top flops; fabric 251 and 252; ideal clock
top_cts_1,rdu_top,place,-113.1,-628.8,19.2,,,3633,22180,tile views from its 4_cts without the clock driver; all 12 misses on scan inputs timed with scan_en freed; ideal clock
top_cts_1,rdu_top,cts,-201.8,-12590.3,-629.0,,,4537,30147,rclk and wclk hung on nearest free leaf; 290 delay buffers balance tile insertion; wclk up to 1.4 ns
top_cts_2,rdu_top,cts,-199.8,-12332.2,-388.5,,,4289,26795,wclk kept on the tree; tiles on own leaves; clk sinks 397 to 1179 ps at SS; 40 slew violations
top_cts_3,rdu_top,cts,-184.2,-11987.4,-388.5,,,4290,26789,repair_design after the tree; 27 register clock pins at 437 ps slew
top_cts_3,rdu_top,global_route,-193.5,-12644.7,-384.2,0,,4290,26789,no overflow after 10 extra iterations; no repair on route parasitics; detailed route not started
top_cts_4,rdu_top,cts,3.5,0.0,-92.2,,,4217,26432,own tile H-tree and latency balance; rclk behind a buffer each; scan links start at the tile pin
top_cts_4,rdu_top,global_route,-11.1,-16.2,-121.6,0,,,,repair on global-route parasitics; 27 slot control clock pins and 2 tile tree inputs over 320 ps slew
tile_route_2,rdu_tile,final,22.2,0.0,-0.4,0,0,4235,26344,detailed route in 4 iterations; 56% utilization; GDS streamed without error
top_route_1,rdu_top,global_route,-15.9,-38.3,-29.1,0,,,,routed tile views; repair on global-route parasitics
top_route_1,rdu_top,final,-10.3,-10.3,-64.2,0,0,4449,28688,hold from sign-off extraction; tile registers 135 ps after the top registers at SS (flat); 49 slew violations; GDS without error
tile_eco_1,rdu_tile,eco,,,,,,,,2 leaf buffers and 3 hold cells; detailed route stopped with DRT-1231 after 1.5 hours; not used
tile_route_3,rdu_tile,cts,4.3,0.0,7.1,,,3787,,hold budgets 18/-28 ps; ICGx5 element gates without trees; leaf buffers on trunks; 285 balance buffers; chains by clock net; 560 hold cells
tile_route_3,rdu_tile,global_route,-8.5,-47.0,6.7,0,,,,repair on global-route parasitics; 6 more hold cells
tile_route_3,rdu_tile,final,18.1,0.0,-1.6,0,0,3796,22957,566 hold cells; 49.9% utilization; sign-off 25 pass, one scan link -1.6 ps hold
tile_eco_2,rdu_tile,eco,16.4,0.0,6.4,0,0,3796,22958,one hold cell; every signal net rerouted from the guides; SIGNOFF PASS (recorded)
top_cts_5c,rdu_top,global_route,-15.0,-38.3,-61.5,0,,,,band trees; balance at global route; tile insertion 324.8 ps from the views; ties one a macro
top_cts_5d,rdu_top,global_route,-4.2,-4.2,-53.3,0,,,25769,no gate cloning; trees kept out of repair; 3368 hold cells
top_cts_5e,rdu_top,global_route,-3.3,-3.3,-32.0,0,,,25427,clock routing layers M6-M7; tile pins 135 ps earlier; 3021 hold cells
top_route_2,rdu_top,global_route,-1.0,-1.0,-23.8,0,,,,band trees on the signed-off tile; clock on M6-M7; new grid; ties one a block
top_route_2,rdu_top,final,-72.3,-1670,-10.2,0,0,,25056,sign-off of slack/clocks/electrical/ir only; setup at the sequencer inputs; IR 1.04%; 3380 hold cells; 40 ties
top_cts_6,rdu_top,cts,-4.2,-4.3,-5.9,,,,26702,clk groups within 633.7-705.0 ps at SS and 409.6-473.8 at FF; fab_clk chain tapped; plain hold buffers first (4523)
signoff_1,rdu_tile,eco,16.4,0.0,6.4,0,0,3796,22958,make signoff from a clean clone of 26235f8; same as tile_eco_2; SIGNOFF PASS recorded
signoff_1,rdu_top,cts,-4.2,-4.3,-5.9,,,,,make signoff; same tree as top_route_3; 4523 hold buffers
signoff_1,rdu_top,global_route,-6.9,-6.9,-18.1,0,,,,2304 more hold buffers; groups 648.1-713.8 ps SS and 419.1-472.0 ps FF
signoff_1,rdu_top,final,-6.7,-9.1,-48.8,0,0,,29380,hold at sequencer inputs; 4 slew violations; 6827 hold buffers in all
signoff_1,rdu_top,eco,,,,,,,,hold left at -11.0 ps; detailed route stopped with DRT-1231 in its 2nd iteration; top-flow failed
top_cts_7,rdu_top,cts,-9.5,-16.6,-4.3,,,,,trial on signoff_1's placement; clk chains by 40 um square; 552 clk delay buffers; 4520 hold buffers
top_cts_7,rdu_top,global_route,-12.8,-18.0,-14.1,0,,,,trial; groups 655.6-713.1 ps SS and 416.9-449.3 ps FF; slew margin 20%; 2199 hold buffers
top_eco_3,rdu_top,eco,-23.3,,-10.4,,0,,,trial on signoff_1's 6_final; SLVT buffers and hold cells; HB4xp67 of 63 ps on seq_mask[11]
top_eco_4,rdu_top,eco,2.3,0.0,-11.8,,0,,,trial on signoff_1's 6_final; SLVT buffers only; setup margin 20; hold miss at tile_rst_n[4] of signoff_1's tree
signoff_2,rdu_tile,eco,16.4,0.0,4.9,0,0,3796,22958,make signoff at 4c04d34 on a tile built by make signoff-tile-flow at 2f19219; SIGNOFF PASS recorded; --release PASS
signoff_2,rdu_top,cts,-9.5,-16.6,-4.3,,,,,make signoff; groups 632.3-713.0 ps SS and 409.6-479.6 ps FF; 4520 hold buffers
signoff_2,rdu_top,global_route,-9.2,-9.2,-55.5,0,,,,630 more hold buffers; groups 664.9-719.8 ps SS and 421.6-453.9 ps FF; no pin over a limit
signoff_2,rdu_top,final,11.7,0.0,-62.8,0,0,,,hold misses at the sequencer inputs only
signoff_2,rdu_top,eco,6.1,0.0,1.9,0,0,4749,31118,sign-off: setup and hold met; 1 clock pin over 60 ps at TT; stale pending rows failed slack and electrical
signoff_3,rdu_top,eco,,,-57.6,,,,,far clock pins buffered in the ECO; hold repair stopped with RSZ-0060 after 971 buffers; run stopped
top_grt_4,rdu_top,global_route,-9.2,-9.2,-55.5,0,,,,trial on signoff_2's tree; 8 clock pins over 60 um from their driver buffered; 632 hold buffers
views_1,rdu_tile,views,,,,,,,,probe on signoff_2's tile: parasitics read before the SDC make every clock-to-output table 6.3 ps (FF) and 14.4 ps (SS) slower than the netlist's own arrival; committed order agrees within 0.5 ps
signoff_4,rdu_tile,eco,16.4,0.0,4.9,0,0,7991.8,,make -j signoff at d39e9c5 from a clean checkout: tile SIGNOFF PASS with 27 checks; the run was ended in the top's detailed route by a machine stop
signoff_4,rdu_top,global_route,,,-7.9,0,,,29646,placement mirrored 6568 cells (6569 in signoff_5 on the same inputs); 2197 hold buffers; 8 far clock pins buffered
signoff_5,rdu_tile,eco,16.4,0.0,4.9,0,0,7991.8,,first make -j signoff from a clean checkout (3197332): tile SIGNOFF PASS with 27 checks; --release PASS with 28
signoff_5,rdu_top,global_route,-12.8,-18.0,-14.8,0,,,29658,2180 hold buffers; 8 far clock pins buffered; balance target 679.7 ps at SS
signoff_5,rdu_top,final,-21.2,-63.3,-20.5,0,0,,,setup and hold misses at the sequencer inputs
signoff_5,rdu_top,eco,-1.1,-1.1,-8.9,0,0,4742.8,31136,sign-off (first invocation 4:04:07 wall): FAIL on slack alone: setup -1.1 ps at seq_mask[5]; hold -8.9 ps at seq_mask[0] and 3 scan links; clock slew 44.5 ps; port skew 24.4 ps; IR 1.56%
signoff_5,rdu_top,eco_vt,3.4,0.0,-1.05,0,0,4742.8,31136,second invocation at a242e77 (1:11:03 wall): Vt pass swapped 8 cells; sign-off FAIL on hold alone: 3 endpoints by 1.9 ps in all (2 scan links and seq_mask[0]); setup met; flat timing -4.0 ps SS / -1.1 ps FF
eco_vt_1,rdu_top,eco_vt,3.4,0.0,3.8,,,,,9cc4b31 on signoff_5's rerouted top: Vt pass with launch and capture registers offered swapped 11 cells (4 registers to RVT); figures from own one-corner sessions not sign-off; a buffer stage stopped on DRT-1231 and was dropped
signoff_6,rdu_top,eco_vt,6.4,0.0,4.3,0,0,4751.1,,9cc4b31 make signoff from a clean checkout (2:54:40 wall): SIGNOFF PASS at both levels; every project check passed; flat timing +6.8 ps SS / +3.3 ps FF; clock slew 45.0 ps; port skew 33.2 ps; IR 1.59%
signoff_7,rdu_tile,eco,16.4,0.0,4.9,0,0,7991.8,,7a95826 make signoff from a clean checkout: tile SIGNOFF PASS 27 as in signoff_6; --release PASS 28
signoff_7,rdu_top,global_route,-9.2,,-55.6,0,,,,522 hold buffers; 8 far clock pins buffered; balance target 683.6 ps at SS; -8.1 ps hold left on 47 endpoints
signoff_7,rdu_top,eco_vt,4.0,0.0,3.3,0,0,,,7a95826 make signoff from a clean checkout (5:27:28 wall on a slower host): SIGNOFF PASS at both levels; ECO 429 hold buffers; Vt pass 0 swaps; every project check passed; flat timing +4.1 ps SS / +3.3 ps FF; clock slew 46.0 ps; port skew 32.6 ps; IR 1.57%; top --release not finished
signoff_8,rdu_tile,eco,16.4,0.0,4.9,0,0,7991.8,,tile flow at 813b5f7 (RTL of the tile unchanged by a4b9fbf); make -j signoff at 7e7de7a and 86bd91b reused it by its stamps: SIGNOFF PASS 27 both times; recording unchanged
signoff_8,rdu_top,global_route,,,,3470,,,,7e7de7a attempt 1: GRT-0183 heap underflow on clock net9025 across tile r3c1 after 50 congestion iterations; overflow 3470 at iteration 0 (diagnosis session); top not built
signoff_8,rdu_top,global_route,-19.3,-34.6,-13.1,0,,,,86bd91b attempt 2: 8 tree nodes kept off the array; no overflow; 2418 hold buffers (45 endpoints left); balance target 686.5 ps; detailed route unfinished when stopped
signoff_8,rdu_top,final,-51.4,-1031.6,-19.4,0,0,,,86bd91b attempt 2: detailed route 0 violations; setup misses on seq_mask inputs behind global-route hold buffers; ECO (own session) +20.0/+10.0 ps with margins; run stopped in the ECO reroute
signoff_9,rdu_tile,eco,16.4,0.0,4.9,0,0,7991.8,,tile flow at 853ab99 from an empty build folder (0:30); make -j signoff at 214b3c5 reused it by its stamps: SIGNOFF PASS 27; recording unchanged
signoff_9,rdu_top,global_route,-8.7,-40.6,-14.1,0,,,,214b3c5 (third crossing mend e44eff2): 6 tree nodes kept off the array; 4601 hold buffers at the tree and 93 at global route
signoff_9,rdu_top,final,-6.3,-16.2,-17.6,0,0,,,detailed route 29 min 0 violations
signoff_9,rdu_top,eco,7.4,0.0,1.5,0,0,193604,17220,ECO 60 hold buffers and 111 resized then reroute (+0.7/-11.6 ps); Vt pass 17 swaps; SIGNOFF PASS 29 (+7.4/+1.7 ps); all project checks pass
