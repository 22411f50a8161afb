run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,cva_tile,synthesis,-122.0,-163115.4,-14.5,,,3669.7,30013,trial synthesis; LVT with SLVT 27.3%; 2612 flops; worst path rst through the test-mode reset bypass
002,cva_tile,floorplan,-105.2,-101150.0,,,,3712.0,30017,floorplan repair_timing on rst bypass paths; fixed by a two-cycle rst in the flow mode
003,cva_tile,global placement (failed),,,,,,,,scan_stitch.tcl stopped three times on Tcl faults (chain list format; expansion inside expr; a bracket); fixed in the hook
004,cva_tile,placement,113.5,0.0,0.6,0.046,,3796.9,29353,outline 128.3 x 58.9 um at growth 1.10 gave 52.3% utilization; growth set to 1.00
005,cva_tile,placement,79.9,0.0,0.8,0.259,,3795.4,29334,outline 120.1 x 57.2 um aspect 2.10; 57.5% utilization; SLVT 21.9%; 4 chains of 653
006,cva_top,synthesis,,,,,,3264.4,25277,trial synthesis with the tile black-boxed; 5354 flops; 18 SRAMs and 8 tiles
007,cva_top,floorplan (failed),,,,,,,,STA-0171 syntax error at the parameters of the black-boxed tile instances; parameters dropped in a canonicalize hook
008,cva_top,floorplan,-173.5,-14434.7,,,,3271.7,25523,die 497.7 x 376.9 um aspect 1.32 at 46.0%; worst path into u_tile_0/rst before placement
009,cva_top,detailed placement (failed),-589.2,-2257730.0,-15.5,1513.4,,4851.6,,three attempts; SE trees timed at functional speed and from hclk; wire buffers on scan_in over the line buffers (DPL-0036); taps inside the keep-out (DPL-0033)
010,cva_tile,early check,,,,,,,,signoff --early on the placed tile with func and shift modes; sdc passes once the tile port budgets are given as [[timing.port]]
011,cva_tile,placement,106.8,0.0,2.5,0.153,,3792.0,29302,final constraints (scan controls at the shift period in the flow); 57.4% utilization; SLVT 22.0%
012,cva_top,placement,-220.6,-1335.5,0.2,1100.8,,4846.6,30890,legal; worst path into the tiles' rst with a 698 ps setup arc from the tile view
013,cva_top,placement,-62.0,-431.0,0.0,1085.8,,4846.6,30890,tile views written with test_mode at 0 (rst setup 51 ps); worst path vout_ready through 10 levels to u_output/strip; 46.6% utilization; SLVT 5.6%
014,cva_top,global route (outside the flow),,,,0,,,,placed top of run 013 routed globally without overflow; usage 13.6% overall and 23.9% on M6
015,cva_top,early check,,,,,,,,signoff --early on the netlist and on the placed top with func and shift modes; passes with a [[macro]] entry for the tile and its slow typical and fast views
016,cva_tile,clock tree,17.1,0.0,9.7,,,3986.9,30636,trial of pre_cts.tcl and post_cts.tcl; SDC read again with the tree built; 1502 hold buffers; setup skew 197.9 ps
017,cva_top,placement,-13.4,-18.2,0.3,1138.9,,4335.7,30916,current RTL and scripts; 3 endpoints of the output stage from vout_ready; 46.6% utilization; SLVT 5.3%
018,cva_top,clock tree,-2081.3,-6281344.0,-1322.9,,,5415.8,50204,tile views from the placed tile give a 1206 ps clock insertion; 625 delay buffers; 5676 hold buffers; needs views from a tile with its tree
019,cva_tile,final (GDS),9.0,0.0,16.4,0,0,4300.8,35541,own clock tree with BUFx12 and BUFx16f and M5 clock wires; 4902 hold buffers at a 20 ps margin; whole sign-off run fails ir (0.512% VDD 0.538% VSS)
020,cva_top,clock tree,-349.9,-37003.1,6.5,,,5773.5,37982,routed tile views; SRAMs clocked through own buffers from the level above the leaves; 6393 hold buffers (5935 HB); scan_en bound into hclk fixed in the flow SDC; worst paths bank write data and wgt_valid into the loader's clock gates
021,cva_top,global route,-432.4,-105629.0,-23.2,0,,5773.5,37982,converged after 10 extra iterations; no incremental repair; no antenna rules in the kit; detailed route not started with timing this far off
022,cva_top,flat timing (trial),-349.5,,1.9,,,,,sta on both levels with the top at its tree and placement parasitics; tile ports setup +8.9 ps SS hold +7.7 ps FF; a tile SPEF scaled by 5 fails
023,cva_tile,final (GDS),14.2,0.0,15.8,0,0,4300.6,35538,M5 straps at 2.7 um; drop 0.234% VDD 0.224% VSS; whole sign-off run passes; insertion 218.5 ps SS 133.0 ps FF
024,cva_top,clock tree,-88.2,-15279.9,-104.0,,,,,"RTL of cffc2bb; loader and output-counter paths gone; worst setup line-buffer read into the slice register; hold repair inserted 9 buffers and left SRAM inputs -104 ps at FF, cause not found"
025,cva_top,final (GDS),-13.3,-24.2,-12.6,0,0,5174.0,37030,"SRAM clock chains; sign-off FAIL: hold 82 endpoints at FF, clock slew 263 pins at TT, port skew, 15-29 slew pins, IR 4.05%; flat timing -52.1 ps setup at the tile ports"
026,cva_top,ECO (GDS),-11.6,-32.7,-7.3,0,0,5224.2,37508,"Vt swaps on 420 cells, 3 input buffers to their ports, 39 slew and 394 hold buffers, every net routed again (45 min); sign-off OPEN: setup 4 endpoints at SS, hold 50 at FF, clock slew 270 pins, port skew, 2/26 slew pins, IR 4.05%"
027,cva_tile,final (GDS),22.1,0.0,6.7,0,0,3970.2,30512,"scan chains by clock-gate branch, gated branches balanced (54.1 to 19.4 ps at SS), 25 ps minimum on the data inputs, 10 ps hold margin; 702 hold buffers against 4899; 60.1% utilization against 64.7%; sign-off PASS (26 checks, die-area goal met), recorded"
028,cva_top,port slack (analysis),-37.8,,-1.3,,,,,"run 026 timed at every tile copy's ports with the tile views and flat; flat setup -37.8 ps (scan_out[28] from u_tile_7) and hold -1.3 ps at FF (u_tile_2 ps_data[15]); views up to 67 ps optimistic from zero-slew arcs, no OCV and max arcs for hold; flat budgets the top's ports from a tile register; kit clock-gate arcs drop the gated registers in shift"
029,cva_top,ECO (GDS),2.6,0.0,-26.1,0,0,5032.4,35529,"tile 027 views, weight input registers ungated, grid M7 5.4 / M8 10.8 / M9 16 um, leaves at their loads, gated branches balanced on estimates, scan by branch; routed -31.7 ps before the ECO; sign-off: setup passes, IR 1.21%, 1 clock-slew pin, port skew 97 ps, hold -26.1 ps at FF on 46 wgt_data paths, 14 slew pins; flat setup -78.4 ps, hold -48.5 ps"
030,cva_tile,final (GDS),23.9,0.0,8.9,0,0,3878.8,29932,"tree from BUFx4f to BUFx12 (339 BUFx8, 28 BUFx12: 65.8 um2 against 110.0), 45 ps counted on the data inputs for hold; 90 hold buffers against 702; 58.7% utilization against 60.1%; 18.53 mW; sign-off PASS, recorded"
031,cva_top,ECO (GDS),-36.5,-596.7,-51.8,0,0,5723.0,41547,"tile 030 views at boundary slews with derated checks; leaves and their drivers at their loads, early leaves buffered; ECO: port-register leaves moved on the extracted tree, output repeaters, delay cells stepped down; sign-off FAIL: setup -36.5 ps, hold -51.8 ps SS / -43.1 ps FF, port skew 92.6 ps, 3 clock-slew pins, 4 tile-pin slews; the changed clock nets routed slower than estimated; flat at the tile ports +46.9 / -14.3 ps"
032,cva_top,ECO (GDS),10.2,0.0,-22.5,0,0,5754.6,41849,"run 031 base and ECO as pass 1; pass 2 repairs against the routed clocks, buffers 4 register clock pins and 8 tile inputs; pass 3 bypasses 15 single-load clock buffers with their nets' extractions joined and steps 10 to SLVT; sign-off FAIL: hold -22.5 ps at FF (34 wgt_data paths), port skew 61.7 ps (38 over at SS), 1 slew pin (329.9 ps); setup, clock slew, drc, lvs pass"
033,cva_top,ECO (GDS),10.1,0.0,3.3,0,0,5760.5,41931,"run 032 as passes 1 to 3; ECO pass 4 times changed nets on estimates merged into the extraction (read_spef had left them without wires), gives the weight input leaves a branch buffer of their own, buffers two input ports and sizes hold and setup in one window (tile-launched paths to 25 ps); pass 5 moves the port buffers to the channel beside the north tile; sign-off PASS (29 checks): hold +3.3 ps at FF, port skew 41.6 ps, no slew pin over; flat timing passes (hold +0.6 ps at FF); cells +37.5% and utilization 47.4% open, recorded"
034,cva_top,size analysis,,,,,,,,"cells by origin at each stage of run 031 and run 033 (placement repair 9,854, 5,990 of them on the broadcast; hold 5,085; clock 1,354); attempts: placement repair kept only from the final placement (10,578 buffers, no gain), repair at the library slew limits (7,789 buffers, still over the plan with the tree), surplus hold buffers on the routed top (582, 46 um2); cell count and utilization stay open"
035,cva_top,release (make signoff),10.1,0.0,3.3,0,0,5760.5,41931,"make signoff from a clean checkout of f1d6559 in 114 min, every flow stage taken from the build cache by its inputs sums; tile SIGNOFF PASS (28), top SIGNOFF PASS (30); flat timing passes; 13 of 15 steps pass, cell-count-final and floorplan-check-final fail on the top (open); --release tile PASS; hand-off views built and read back"
036,cva_top,global route (trial),-59.7,,-53.9,,,,,"run 031 tree, global-route stage again with SLEW_MARGIN = 0 (variant g37): 142 slew violations and 197 buffers (744 with 20%), 482 setup endpoints repaired to -59.7 ps, 883 hold endpoints worst -53.9 ps at g_pair[0].u_low wd_in[162] (888, -64.6 ps with 20%): the slew margin is not the cause of the global route hold buffers; recorded in run 034"
037,cva_top,global route (trial),-25.7,-235.7,,0,,5562.2,39593,"SRAM clock chains with their last buffer beside the pin (variant s38, from the base placement): at the global route 600 hold endpoints worst -38.4 ps TNS -2294 ps before repair (888, -64.6, -8899 in the base run), 861 hold buffers inserted (2142), 2950 hold cells and 39593 cells in all (4360 and 41027); cause found on the released top: each SRAM clock pin (25 fF) hung 52 to 68 um from its last buffer, 27 to 54 ps of wire at FF; utilization 47.25% and cells stay open"
038,cva_top,"ECO pass 5 of 5, timing sign-off",-2.5,-4.5,4.6,0,0,5667.0,40612,"top built again from its tree with the SRAM clock chains of run 037 (make top-eco from a775f68): tree and global route as the trial, detailed route 76 min to no violations, SRAM clock last nets 2.2 to 3.7 ps (27.0 to 53.6); five ECO passes; 3732 hold cells (5085 in the release); signoff --only timing: setup -2.5 ps at SS (wgt_valid to u_loader/word_count[10], 4 endpoints), hold +4.6 ps at FF, clocks pass, electrical fails on 6 broadcast wire-buffer inputs (321 to 560 ps against 320, 97 to 110 um nets routed 251 to 266 um, mostly on M2 and M3); cells +33.2% and utilization 47.3% stay open; whole sign-off not run"
039,cva_top,"ECO pass 6, whole sign-off",5.0,0.0,4.6,0,0,5669.1,40620,"pass 6 (flow/cva_top/eco_routed.tcl) on run 038's pass 5: 8 repeaters halfway on nets whose routed slew at SS is over 288 ps (all six sign-off pins), output381 BUFx2 to BUFx6f, full re-route (48.7 min DRT); trials: repair_timing sizing -3.5 ps, buffers halfway on the wgt_valid wires -16.1 ps, incremental DRT 2.1M violations; the step marking the wgt_valid wires for M4-M7 did not re-route them, the margin came from the re-route (net32308 27.1 ps, was 33.5); top SIGNOFF PASS (30): setup +4.95 ps SS, hold +4.58 ps FF, power 303.4 mW, IR 1.125%; cells 40,620 (+33.2%) and utilization 47.31% stay open"
040,cva_top,"make signoff, clean checkout",5.0,0.0,4.6,0,0,5669.1,40620,"make signoff from a clean checkout of 72db1e0 in 91 min, every flow stage taken from the build cache by its inputs sums; tile SIGNOFF PASS (28), top SIGNOFF PASS (30); flat timing passes (setup +5.2 ps SS, hold +3.6 ps FF); 13 of 15 steps pass, cell-count-final (+33.2%) and floorplan-check-final (47.3%) fail on the top (open); --release and handoff not run on this top"
041,cva_top,"ECO pass 6 again, whole sign-off",13.6,0.0,4.6,0,0,5669.5,40624,"pass 6 again from pass 5 (make top-eco, 05:41 to 06:43 UTC): the two long wgt_valid wires made again under new names so the global router routes them on M4-M7 (trial g47 on pass 5's database: only a connection change re-routes a net), hold repaired to 10 ps on every path (4 hold buffers); the wires now on M4 to M6, 27.7 and 14.3 ps at SS (47.4 and 27.1 in run 039), the path +41.9 ps (+5.0); DRT 48.1 min; top SIGNOFF PASS (30): setup +13.6 ps SS, hold +4.58 ps FF, port skew 41.2 ps, power 303.4 mW, IR 1.125%; make handoff on this top: no port misses with the views or flat; cells 40,624 (+36.8% over the derived plan of 29,700) and utilization 47.31% stay open"
042,cva_top,"release 1.1, clean checkout",13.6,0.0,4.6,0,0,5669.5,40624,"release 1.1 (tag v1.1, 201db82): make signoff from a clean checkout in 89.1 min, every flow stage taken from the build cache; tile SIGNOFF PASS (28), top SIGNOFF PASS (30), and again with --release (tile 15.7 min, top 47.2 min); flat timing passes (setup +12.8 ps SS, hold +3.6 ps FF); 13 of 15 steps pass, cell-count-final (+36.8% over the derived 29,700) and floorplan-check-final (47.3%) fail (open); make handoff 9.9 min: every read-back passes, no port misses with the views or flat at SS, TT, FF in both modes, 17 groups kinder with the views (AHB input hold up to 8.7 ps, vin_data setup 0.2 ps, rst_n in shift); handoff-check-cases: each read-back fails on its damaged copy"
043,cva_tile,final (GDS),23.9,0.0,8.9,0,0,3878.8,29932,"built again from an empty build cache with the inputs of run 030; sign-off PASS (28) with the same figures and the record check passing; detailed routing 54.1 min on a shared machine"
043,cva_top,routed (before ECO),-52.3,-311.5,-44.5,0,0,,,"RTL of f94c735 (STATUS registers), every stage from an empty build cache: 658 slew buffers and 705 hold buffers at the global route (setup -25.7 ps there), detailed route 134.9 min to no violation (7527, 1108, 534, 6, 1, 0), 26 slew violations; ECO passes and sign-off not run"
043,cva_top,ECO pass 1,-64.3,-358.3,-44.1,0,0,5697.3,40922,"pass 1 of flow/cva_top/eco.tcl on 14 threads (108 min, detailed routing 94 min to no violation, peak 33.0 GB); estimated after repair setup -5.5 ps, hold +10.0 ps; routed: worst setup scan_out[21] after three new repeaters (slew 744 ps), hold u_loader/input_data[] -44.1 ps, 17 slew violations (u_tile_4/bc_data up to 878 ps); 4,182 hold cells; passes 2 to 6 and sign-off not run"
043,cva_top,ECO pass 2,-37.0,-37.0,-36.8,0,0,5719.3,41113,"pass 2 (106 min, detailed routing 94 min to no violation, peak 32.0 GB): 14 tile input pins buffered, 151 cells to SLVT; routed: setup misses only scan_out[21] (its pass-1 repeaters at 505 to 705 ps of slew), hold u_loader/input_data[15] -36.8 ps, 10 slew violations; 4,350 hold cells"
043,cva_top,ECO pass 3,-36.8,-45.9,-3.7,0,0,5720.2,41125,"pass 3 after the bypass fix of b87206a (121 min, detailed routing 102.9 min beside a CI run, peak 32.5 GB): clock bypass of 14 buffers, port clock sizing (worst port register +86.8 to +51.5 ps from the mean at SS, estimated), 1 tile input buffered, 175 cells to SLVT; routed: setup scan_out[21] -36.8 ps and pair_sum[0][51] -9.1 ps, hold input_data[15] -3.7 ps, 9 slew violations"
043,cva_top,ECO pass 4,-36.2,-46.3,2.2,0,0,5724.8,41203,"pass 4 (123 min, detailed routing 90.7 min, peak 32.9 GB): weight input registers' clock branch, 21 cells to SLVT, 89 delay cells one size down, cfg_hwdata[14] and [25] buffered at their ports, 68 hold cells on u_share_adder/arrival_data; routed: setup scan_out[21] -36.2 ps and four input_data bits to -3.5 ps, hold +2.2 ps, 9 slew violations (scan_out[21] repeaters, _3085_/B 331 ps)"
043,cva_top,ECO pass 5,-37.0,-37.0,9.1,0,0,5725.4,41213,"pass 5 restarted after its session ended (138 min, detailed routing 119.1 min beside a CI run and pass-6 trials, peak 32.6 GB): 62 cells to SLVT, 15 delay cells one size down, 4 hold cells; routed: setup misses only scan_out[21] -37.0 ps (next +14.8 ps), hold +9.1 ps, 9 slew violations"
043,cva_top,ECO pass 6 plan (trial),-3.7,,2.4,,,,,"eco_routed.tcl with ECO_PLAN_ONLY on pass 4's routed top: 13 repeaters on routed slew (tile_scan_out[21] 707.5 ps, seven wire36* nets), estimated setup -3.7 ps on u_loader/input_data; with the delay-cell step of 5d1bf57, 23 HB4 to HB3, estimated setup +11.4 ps, hold +2.4 ps, no slew violation"
043,cva_top,ECO pass 6 (GDS),14.7,0.0,1.2,0,0,5729.7,41232,"eco_routed.tcl of 5d1bf57 on pass 5 (151 min, detailed routing 102.9 min, peak 32.8 GB): 14 repeaters on routed slew (tile_scan_out[21] 709.8 ps, seven wire36* nets), output360 to BUFx6f, two port-repeater wires for M4-M7, no delay cell stepped; pass's own timing: setup +14.7 ps (word_count[7]), hold +1.2 ps, no slew violation; cell-count-final +38.8% and utilization 47.3% fail (open); sign-off not yet run"
043,cva_top,"whole sign-off, flat timing",12.3,0.0,1.2,0,0,5729.7,41232,"signoff run --record on pass 6's top: SIGNOFF PASS (29 checks, record written): setup +12.3 ps SS, hold +1.24 ps FF (pair_sum[0][26] scan input), port skew 39.7 ps at FF (32.4 at SS), power 303.2 mW, IR 1.125%; flat timing passes (setup +15.7 ps SS, hold +1.2 ps FF); cells +38.8% and utilization 47.3% open; hand-off and --release not run"
044,cva_top,"release 1.2, clean checkout",12.3,0.0,1.2,0,0,5729.7,41232,"release 1.2 (tag v1.2, b75193b): make signoff from a clean clone in 182.9 min beside the release runs, every flow stage taken from the build cache; tile SIGNOFF PASS (28), top SIGNOFF PASS (30, record passes), again with --release (tile 34.6 min, top 100.4 min after a first top run was killed out of memory beside the top's own sign-off); flat timing passes (setup +15.7 ps SS, hold +1.2 ps FF); 13 of 15 steps pass, cell-count-final (+38.8%) and floorplan-check-final (47.3%) fail (open); make handoff 20.3 min: every read-back passes, no port misses with the views or flat at SS, TT, FF in both modes; handoff-check-cases: each read-back fails on its damaged copy"
