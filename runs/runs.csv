run,record,rtl,cnu_count,stage_reached,std_cells,core_um,start_util_pct,placed_util_pct,wns_ps,tns_ps,hold_ps,overflow,drc,result
1,synthesis_first.rst,tree before 10859aa,8,synthesis failed,,,,,,,,,,unmapped flop array in the NCP buffer
2,synthesis_first.rst,tree before 10859aa,8,floorplan,131567,285.12 x 142.56,52.1,,,,,,,outline set from the first synthesis
3,placement_first.rst,tree before 10859aa,8,global placement,131567,285.12 x 142.56,52.1,,,,,,,stopped by the time limit in timing-driven placement
4,placement_first.rst,tree before 10859aa,8,global placement,131567,285.12 x 142.56,52.1,,,,,,,stitch stopped on a qualified word register
5,placement_cnu5.rst,eb8f548,5,detailed placement,129118,278.64 x 139.32,52.0,55.1,-104.0,-8083.6,10.4,0,not run,placed with scan; APB arcs and NCP select paths short
6,placement_opt_hier.rst,eb8f548,5,detailed placement,126413,276.48 x 138.24,51.9,55.1,-54.6,-6032.5,10.4,0,not run,constants across module ports and one tie per load; APB arcs and pilot products short
7,placement_response_column.rst,eb8f548,5,detailed placement,126397,276.48 x 138.24,51.9,55.1,-15.3,-390.0,10.4,,not run,response selects on their pin columns and setup repair at placement; 34 APB response arcs short
8,clock_tree.rst,eb8f548,5,detailed placement,126397,276.48 x 138.24,51.9,55.1,-15.1,-390.3,10.4,,not run,run 7 again with the bound on the APB arcs and the ID strap of commit 44314a1
9,clock_tree.rst,eb8f548,5,clock tree,132159,276.48 x 138.24,51.9,57.0,-2.9,-5.4,4.6,,not run,SLVT tree with leaf trim; insertion 402.2 ps against 350 (open); skew 71.4 ps; 3211 hold buffers
10,route.rst,eb8f548,5,global route,132510,276.48 x 138.24,51.9,57.3,-2.8,-7.9,5.0,0,not run,test mode and bare feedthrough wires buffered; constraints read after the wire estimate; 155 hold buffers
11,route.rst,eb8f548,5,detailed route and GDS,132510,276.48 x 138.24,51.9,57.3,,,,0,0 router violations,0 antenna violations; 602.8 mm of wire on M2 to M7; insertion 360.3 ps and skew 65.4 ps extracted
12,closure.rst,eb8f548,5,detailed placement,126397,276.48 x 138.24,51.9,55.1,-15.1,-390.3,,,not run,closure rebuild from synthesis; global placement as its own stage; same figures as run 8
13,closure.rst,eb8f548,5,clock tree,,276.48 x 138.24,51.9,57.0,-0.3,-1.1,4.3,,not run,gates at their loads; trim ahead of the leaf drivers; scan enable trunk of 4 delay cells (-173.5 to +28.5 ps); insertion 369.4 ps from the clk pin and skew 65.8 ps (estimates); 3075 hold buffers
14,closure.rst,eb8f548,5,global route,,276.48 x 138.24,51.9,57.1,-2.5,-10.1,3.7,0,not run,no slew or capacitance violation; 193 hold buffers; Liberty check 0 of 470 ports over 10 ps; stack passes at SS and misses FF hold by 8.4 ps
15,closure.rst,eb8f548,5,detailed route (stopped),,276.48 x 138.24,51.9,57.1,,,,0,"3,447 router violations after pass 2",ran on four threads (the stage script overrode -threads 12); stopped by the end of its session in pass 3
16,closure.rst,eb8f548,5,detailed route (stopped),,276.48 x 138.24,51.9,57.1,,,,0,not reached,stopped after 33 minutes once the thread count was seen
17,closure.rst,eb8f548,5,detailed route,,276.48 x 138.24,51.9,57.1,-8.9,-54.9,-12.1,0,0 router violations,twelve threads in 1 h 39 min (peak 38.5 GB); 0 antenna violations; 602.4 mm of wire; extracted at all three corners (the ECO stage's first report)
18,closure.rst,eb8f548,5,clock tree (copy),,276.48 x 138.24,51.9,,,,,,not run,third insertion attempt on copies: -delay_buffer_derate not read by the tree builder; balancing buffers removed over the latest unbuffered sink: 350.7 ps latest and 67.1 ps skew (estimates)
19,closure.rst,eb8f548,5,ECO on the routed database,,276.48 x 138.24,51.9,57.1,5.5,0.0,-12.1,0,not reached,threshold swaps (99 cells to SLVT) took setup from -8.9 to +5.5 ps on the extraction; clock tree there 344.6 ps latest and 71.4 ps skew but west port registers +34.3 ps; the round of new cells (20 hold buffers and 1 slew buffer) stopped twice in its third routing pass on the same pin without access point
20,closure.rst,eb8f548,5,ECO round (stopped),,276.48 x 138.24,51.9,,,,,0,425 router markers after passes 3 to 64,clock branch repeater + 1 slew buffer + 20 hold buffers (141 cells; 282 nets); DRT-1231 at pass 3 cleared by taking net3136's wires off and routing again; then 425 spacing markers held (153 of 210 nets carry the tree's non-default rule); stopped on its routing check after 2 h 32 min
21,closure.rst,eb8f548,5,final (by hand) and full sign-off,132492,276.48 x 138.24,51.9,57.2,5.5,0.0,-49.9,0,0 (sign-off drc and routing pass),run 19's swapped database through flow/finish.tcl by hand; sign-off without --record: 25 checks pass; fails: hold func FF -12.1 ps (13 SRAM address endpoints); hold shift -49.9 ps (rst_n to u_core_reset/meta); 48 slew pins; stale pending rows
22,closure.rst,eb8f548,5,ECO round and make signoff,132635,276.48 x 138.24,51.9,57.3,5.5,0.0,-2.3,0,0 (route clean in 4 passes; sign-off drc and routing pass),make eco then make signoff at 518ff6d: non-default rules off cleared run 20's 425 markers; sign-off 26 checks pass; hold FF -2.3 ps at 3 SRAM data pins; stale slew row; own clock tree check fails on west port registers +31.2 ps; every other own check passes (Liberty 0 of 470 ports over 10 ps; stack SS and FF; scan flush 9 of 9)
23,closure.rst,eb8f548,5,ECO round and make signoff,132675,276.48 x 138.24,51.9,57.3,5.5,0.0,5.0,0,0 (route clean in 4 passes; sign-off drc and routing pass),make eco at b51d132 then make signoff at 7915bb6: SIGNOFF OPEN (27 checks pass); setup +5.5 ps and hold +5.0 ps at every corner and mode; open: 3 slew pins (394.9 ps worst) at delay cells placed at an SRAM's origin; own checks 12 of 12 pass incl. clock tree (west port registers +15.3 ps)
24,closure.rst,eb8f548,5,ECO round and make signoff (release run),132678,276.48 x 138.24,51.9,57.3,5.5,0.0,5.0,0,0 (route clean in 4 passes; sign-off drc and routing pass),"make eco at 4fc011d (delay cells at their pins, flow of 9b3777f) then make signoff at 7af18ab: SIGNOFF PASS (28 checks); setup +5.5 ps and hold +5.0 ps at every corner and mode; worst signal slew 299.0 ps at SS and 313.2 ps at FF; own checks 12 of 12 pass; signoff run --release passes at 88cacae and 0d389c1 (29 checks)"
25,closure.rst,eb8f548,5,ECO round (stopped),,276.48 x 138.24,51.9,,4.2,,-2.3,0,354 then 2389 (ECO round route did not converge),"make signoff from an empty build folder, started at 34e88d1 and moved forward to ea939f4: release 1.1 flow (M4 side pins, scan enable and test mode taps, reset hold in the flow constraints, slew on the extraction); synthesis 126,329 cells; detailed route clean in 63 min; swaps +4.2 ps (19 SLVT); the ECO round stopped twice on DRT-1231 at u_classifier/u_equalizer/iq_high[17] SI and its in-session retry did not converge; no final database"
26,closure.rst,eb8f548,5,final and make signoff lanes (preview),,276.48 x 138.24,51.9,,4.7,,-0.5,0,0 (ECO route clean in its second session after DRT-1231),"run 25's build folder continued at 8a1d5e1 (ECO stage in sessions of its own); sign-off stopped after power: slack failed on scan_en_s hold in shift FF -0.5 ps, hold func FF +1.5 ps, setup +4.7 ps; make clock-tree failed (393.8 ps, 120.2 ps skew: stacked trim); lef-gds-check failed on one M5 wire in a pin gap; chip trial, Liberty check, stack, views passed (runs/run26_preview.txt)"
27,closure.rst,eb8f548,5,clock tree (stopped),,276.48 x 138.24,51.9,,,,,,,make signoff from an empty build folder at 552545f; stopped once run 26 showed the clock tree and hold misses
28,closure.rst,eb8f548,5,make signoff from an empty build folder,133791,276.48 x 138.24,51.9,,7.6,0.0,5.0,0,0 (route clean; ECO rounds routed in their first sessions; sign-off drc and routing pass),"make signoff at a6f05d4 from an empty build folder, not moved forward: SIGNOFF PASS (28 checks), setup +7.6 ps SS, hold +5.0 ps FF, worst slew 278.4 ps SS and 282.3 ps FF, IR VSS 1.12% VDD 0.98%; 15 of 16 steps: make clock-tree failed on insertion 368.1 ps over 350 ps (skew 74.2 ps passes) (runs/signoff_run28.txt)"
29,closure.rst,eb8f548,5,ECO round 1 (stopped),,276.48 x 138.24,51.9,,-11.7,,4.0,0,0 (route clean; ECO round 1 clean in its third session after DRT-1231 twice),"make signoff from an empty build folder at f45e95c (SRAM clock leaves, clock pull-in): swaps +7.0 ps; the first ECO round rerouted an APB feedthrough net (13.1 to 21.5 fF) and setup fell to -11.7 ps; stopped in round 2; make clock-tree on round 1's extraction passes: insertion 346.8 ps, mean 305.5 ps, skew 74.2 ps"
30,closure.rst,eb8f548,5,ECO round 2 (stopped in round 3),,276.48 x 138.24,51.9,,6.8,,5.0,0,0 (ECO round 2 clean in one session),"run 29's build folder continued at 8ebc163 (setup on the extraction in the ECO round); round 1 as run 29; round 2 put a repeater on the feedthrough wire: setup +6.8 ps, hold +5.0 ps, slew 281.7 ps SS and 288.1 ps FF on its extraction; make clock-tree passes on it (346.8 ps, skew 74.2 ps); no final database"
31,closure.rst,eb8f548,5,make signoff from an empty build folder,132692,276.48 x 138.24,51.9,,7.1,0.0,5.0,0,0 (route clean; ECO round 1 clean in its second session after DRT-1231; round 2 in its first; round 3 nothing to repair),"make signoff at 2854875 from an empty build folder in a clean clone, release 1.1: SIGNOFF PASS (28 checks), 16 of 16 own steps pass, 2 h 45 min; setup +7.1 ps SS, hold +5.0 ps FF, worst slew 279.1 ps SS and 287.5 ps FF, IR VSS 1.10% VDD 1.05%, make clock-tree 345.9 ps insertion and 73.7 ps skew; signoff run --release passes (29 checks) at 5442cd3 (runs/signoff_run31.txt)"
32,repeatability.rst,eb8f548,5,ECO round 1 (stopped in its first route session),,276.48 x 138.24,51.9,,3.4,,-2.5,0,,"make signoff in a clean clone of 771a1bf (release 1.1's flow) from an empty build folder on this machine: global placement 17b7743c, swap stage +3.4 / -2.5 ps and 29 cells, first ECO round 161 hold endpoints, as on the other machine; the other global placement outcome (932f89a6), taken stage by stage through the swap stage, repeats run 31 (-3.5 / -1.7 ps, 32 cells); stage reruns in runs/repeatability.rst"
33,closure.rst,2023c42,5,placement,,257.04 x 127.44,52.7,55.5 to 61.9 per region,-148.0,-61583.0,,,,"release 2.0's first placement in unit regions at 123b5db (regions released before legalization); 92,765 cells at synthesis; make check-floorplan passes, port registers within 2.03 um of their pins; held through legalization -204.5 ps, without regions -33.6 ps"
34,closure.rst,2023c42,5,placement,,257.04 x 127.44,52.7,44.9 to 63.8 per region,-128.5,-4813.7,,,,"as run 33 with the global placer's own repairs kept; 103 failing endpoints (APB response feedthroughs, cfg_chan_enable and the classifier's input registers into the equalizer, pilot products); make check-floorplan passes; same netlist without regions -5.3 ps"
35,closure.rst,17ad7ca,5,placement,92978,257.04 x 127.44,52.7,44.6 to 64.0 per region,-167.5,-3987.0,,,,"lookup flag registered from the register file's next enable; cell input pins beside the classifier; worst path coefficient registers into the equalizer's partial products"
36,closure.rst,4c8c6ab,5,placement,91912,257.04 x 127.44,52.7,43.2 to 64.8 per region,-131.4,-3544.7,,,,"coefficients swapped in place; type-map pair at the west end of the classifier's region; classifier -0.7 ps, worst path pilot operands into the pilot products"
37,closure.rst,4c8c6ab,5,placement,91912,257.04 x 127.44,52.7,43.2 to 64.6 per region,-91.7,-1522.5,,,,"pilot pair at the west end of its column; 110 failing endpoints, 71 in the pilot products, 34 APB response feedthroughs (-4.6 ps), 5 under 2 ps; make check-floorplan passes, port registers within 1.90 um"
38,closure.rst,4c8c6ab,5,global routing (stopped),,257.04 x 127.44,52.7,,-100.9,-1856.2,-8.7,"15,482 (3-iteration probe)",,"clock tree on run 37 after DPL-0036 at the default legalizer reach; tree stage -100.9 ps SS, hold -8.7 ps FF in the pilot products; global routing stopped after 20 of 50 extra iterations, overflow over the pilot pair at its column's west end"
39,closure.rst,4c8c6ab,5,placement,91912,257.04 x 127.44,52.7,43.0 to 64.5 per region,-21.2,-442.2,,0 (3-iteration probe),,"pilot pair at both edges of its column with a 37.0 um channel; placement met (-49 ps allowed); make check-floorplan passes"
40,closure.rst,4c8c6ab,5,ECO round 2 (stopped in its third route session),112096,257.04 x 127.44,52.7,,7.1,0.0,3.5,0,"0 (route clean; ECO round 1 clean in its third session after two DRT-1231)","run 39's placement through the flow of f3c68e5: tree stage -28.5 / +0.9 ps, global route no overflow -17.4 / +0.4 ps, detailed route 57 min 33 s clean, swap stage -38.1 to +7.1 ps with 1,241 cells to SLVT, ECO round 1 setup +7.1 ps hold +3.5 ps, slew 323.8 ps at FF against 320 (313.1 at SS); no STA-1650 in the ECO log"
