run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
s01-synth-mixvt,2026-12-22,be31cef,dcs_slice,synth,-350.8,-397882.9,-14.0,,,9427.1,73522,LVT RVT SLVT gave 60.9% RVT cells; flavours set to LVT and SLVT; request unit tracker and slice RTL not yet committed
s02-synth-64,2026-12-22,0b6f2be,dcs_slice,synth,-76.0,-4290.8,-14.0,,,9375.2,72988,TRACKER_LINES 64; LVT 83.9% SLVT 15.9%; tracker 48610 cells; first outline sized from this run
s03-synth-48,2026-12-22,0b6f2be,dcs_slice,synth,-91.5,-5639.2,-14.0,,,8176.8,62515,TRACKER_LINES 48; tracker 38112 cells
s04-floorplan-64,2026-12-22,0b6f2be,dcs_slice,floorplan,,,,,,10385.0,72988,outline 203.472 x 162.540 um; 53.0% with 12589 scan flops and taps
s05-place-64,2026-12-22,0b6f2be,dcs_slice,place,2.1,0.0,-2.6,0,,8847.7,55684,reworked RTL of 54143 cells on the first outline; DPL-0033 on partial blockages; utilization 48.8%; func +4.2 ps
s06-place-64,2026-12-22,0b6f2be,dcs_slice,place,7.0,0.0,-4.3,0,,8848.6,55575,outline reset to 195.264 x 154.170 um; utilization 53.6%; func +7.9 ps; global route 36.5% usage
s07-ci-gate,2026-12-22,0b6f2be,dcs_slice,global place,,,,,,,,all four modes clean after the shift-mode ICG fix; 14 min 39 s on two threads
s08-synth-64,2026-12-22,185b9d2,dcs_slice,synth,38.4,0.0,-14.0,,,7790.4,54861,committed RTL at TRACKER_LINES 64; tracker 32144 cells; LVT 83.8% SLVT 15.9%; outline unchanged
s09-synth-48,2026-12-22,185b9d2,dcs_slice,synth,28.6,0.0,-14.0,,,6935.3,48357,committed RTL at TRACKER_LINES 48; tracker 25645 cells
s10-place-64,2026-12-22,185b9d2,dcs_slice,place,-1.6,-20.6,-3.9,0,,8861.5,55898,func +4.1 ps; flow constraints -1.6 ps at scan enables; utilization 53.6%; global route 36.4% usage; macros on M4 tracks
s11-ci-gate,2026-12-22,185b9d2,dcs_slice,global place,,,,,,,,make ci-place-slice from a clean build; all four modes clean; 12 min 35 s on four threads
s12-place-64,2026-12-22,7a61fed,dcs_slice,place,3.5,0.0,-4.2,0,,8861.5,55760,tracker rules from the message model (POISON on writes; per-sector write rule; map word order); flow constraints +3.5 ps at scan enables; utilization 53.6%; variant r2
s13-views-slice,2026-12-22,db7bcb9,dcs_slice,views,,,,,,,,LEF and slow typ fast Liberty from the s10 placed slice; one session a corner; constraints without set_driving_cell; placement parasitics and ideal clock so estimates; clk max clock tree path 959 ps at SS; views.mk and views.tcl uncommitted
t01-synth-top,2026-12-22,0b6f2be,dcs,synth,-340.7,-5907.1,3.4,,,3134.2,23263,dcs_slice a black box; link stages 2131 cells each; codec 4069; LVT 74.2% SLVT 25.8%; flow constraints without wires
t02-place-fence,2026-12-22,0b6f2be,dcs,place,,,,,,,,placeholder slice abstract 178 x 125 um; detailed placement failed (DPL-0036) on 106 cells in the cluster fence; fences now end after global placement
t03-place-top,2026-12-22,0b6f2be,dcs,place,-952.1,-22219.5,7.4,0,,4531.2,38100,slice views from the s05 placement; die 1669.968 x 208.580 um; func mode at SS; link chains +257.0 ps; mbist_run to u_slice_7 -952.1 ps
t04-synth-top,2026-12-22,db7bcb9,dcs,synth,18.2,0.0,13.2,,,3554.0,25997,control and status through the link stages with a reset synchronizer each; link stages 2206 to 2641 cells; flow constraints without wires; scan_mode at zero input delay (constraints uncommitted); slice RTL read as a black box with rtl/dcs_tracker.sv modified in the checkout
t05-place-top,2026-12-22,db7bcb9,dcs,place,-574.2,-8034.3,6.3,0,,5037.9,42323,s13 slice views; die 1605.312 x 200.210 um; func mode at SS; all failures start at rst_n; mbist_run +393.2 ps; cfg_map_clear +686.6 ps; early sign-off PARTIAL with 5 checks passed; floorplan.tcl and constraints uncommitted
s14-cts-slice,2026-12-22,7a61fed,dcs_slice,global route,-70.5,-2190.6,10.0,234298,,,,s12 placement with chains stitched and reordered; 780 gate clones; 8173 hold buffers; functional WNS at the write encoder's clock gates; return buffer band 70 to 98% dense and 6003 gcells overflowed; stopped; RTL fixes in 76b4a9a and 0165d1d
s15-place-f1,2026-12-22,0165d1d,dcs_slice,place,0.7,0.0,-9.4,,,10150.9,68098,final RTL; 13278 scan flops in 8 chains of 1660; utilization 58.0% on the unchanged outline; SLVT 10.1%; variant f1
s16-grt-f1,2026-12-22,0165d1d,dcs_slice,global route,-19.5,-3600.8,10.0,0,,,75389,55 gate clones; chains reordered over 1830 clock net runs; 4589 hold buffers after the tree and 834 after global route; 43.6% of the tracks; flow constraints; variant f1
t06-clock-top,2026-12-22,301d1f8,dcs,clock tree,,,,,,,,probe runs on four threads; stock tree 730 ps skew and 10162 hold buffers; own trunk with balanced taps 826 to 965 ps at SS; scan enable tree of 546 buffers
s17-route-f1,2026-12-23,0165d1d,dcs_slice,detailed route,,,,0,34164,,75389,first router pass 71 min on six threads and 25.5 GB; 18916 violations at 60% of the second; mostly M2 and M3 end-of-line and spacing; not finished when recorded
t07-route-f1,2026-12-23,0165d1d,dcs,global route,,,,0,,,54644,frozen RTL; 64 chains of 1768 to 1769 with 128 lockup latches; trunk taps balanced; 9338 hold buffers after the tree; global routing 26.6% of the tracks without overflow; detailed route not reached when recorded
s18-route-f2,2026-12-23,f47d3b4,dcs_slice,detailed route,-15.0,-3506.7,10.0,0,2032,,75900,outline 195.264 x 167.940; utilization 53.2%; 4380 + 739 hold buffers; global route 46.6% with M2 0.55 and M3 0.45; router 25629 after its first pass and 2032 after its third; still converging when recorded; variant f2
t08-route-f3,2026-12-23,9b937a9,dcs,global route,-47.4,-1063.8,-46.7,0,,,,die 1605.312 x 213.980; chains reordered so every strip hop ends on a scan input; slice pins set against the mean after the tap stages (838 ps); 7590 hold buffers; global route 25.3% without overflow and without its repair; detailed route stopped at 80% of its first pass (12372 violations); views of the slice's clock-tree database; variant f3
s19-eco-f2,2026-12-23,351b59b,dcs_slice,ECO route,-1.4,,5.1,0,23590,,,31 leaf clock nets split with 62 BUFx12; 300 cells new or resized; 13917 nets freed; router 23590 after its first pass (87 min on six threads; 26.2 GB) and stopped in its second; no GDS; variant f2_eco
t09-route-f4,2026-12-23,27677ee,dcs,detailed route,-488.2,,-45.1,0,0,,54228,routed on the routed slice views (f2) in seven passes (19129 after the first; 2 h 24 min on nine threads; 21.0 GB); GDS merged with the slice; whole sign-off run: bench gatesim mutants coverage lvs routing pass; drc sdc constrained exceptions pass; crossings equiv rtl electrical clocks slack ir levels fail (21 passed); scan shift and MBIST pass on the routed netlists; variant f4
t10-route-f5,2026-12-23,a7c175f,dcs,detailed route,-184.5,,-73.6,0,0,,,fanout trees (58; 430 buffers) and spines on scan_mode and rst_n; rows beside the slice halo removed; M8/M9 1.9 um every 6 um; 8827 hold buffers; global route 25.85% without overflow; router 18738 after its first pass and clean after its last (2 h 13 min on nine threads; 20.3 GB); GDS merged; sign-off checks parasitics corners equiv crossings pass; slack electrical fail; clocks and ir did not end (machine replaced); variant f5
s20-route-f3,2026-12-24,56c54dd,dcs_slice,sign-off,-55.3,-2889,5.0,0,0,11697.7,79579,frozen RTL rebuilt as variant f3; 675 clock gate clones; 5075 + 722 hold buffers; global route 47.6% without overflow; router clean after seven passes (2 h 15 min on ten threads; 31.0 GB); whole sign-off run: ir and clock slew now pass; setup -55.3 ps at SS and 35 to 38 slew pins fail; rtl open (l2_rsp_data)
t11-route-f6,2026-12-24,481ef8e,dcs,detailed route,-76.1,-4064,-62.1,0,0,,,routed on the f3 slice (tree-stage views for placement to global route; routed views for the final stage); hold repaired after global routing (-53.4 to -15.5 ps); router clean after nine passes (61 min on nine threads; 18.9 GB); GDS merged; sign-off checks structure placement crossings equiv parasitics corners grid macros ir pass; electrical and slack fail at the slices' HBM pins; scan shift and MBIST pass on the routed netlists; variant f6
s21-synth-r1,2026-12-24,b2fbf15,dcs_slice,synth,27.9,0.0,-14.0,,,9052.7,67259,setup revision for s20: identifier registers in the return buffer and a two-slot HBM command queue; DONE waits for the controller to take the writes; 13305 flops (+25); hbm_cmd_ready reaches 6 endpoints (was 644); command outputs +30.3 ps (was +143.5); variant r1
h01-handoff-f6,2026-12-24,22fc5c0,dcs,hand-off,,,,,,,,make handoff on the f3 slice and f6 top results without a rebuild; 1864 slice and 9913 top signal pins; 64 chains of 1768 to 1769 with 128 lockup latches traced through the final netlists and equal to the flow's descriptions; one SDC a mode and level; clk mean at SS 802.3 ps top and 319.4 ps slice; scan shift 64 of 64 against the descriptions; 24 files with manifest and sums
t12-route-f7,2026-12-24,3545d85,dcs,detailed route,-58.1,,-12.0,0,0,,,new clock trunk (BUFx24 binary trunk on M6/M7 at twice the spacing; slice pin on its tap; five-stage delay line to the link stage); f4 tree-stage views; top mean 736.1 ps at SS (t11 784.6); spread with slice views 157.2 ps SS and 128.7 ps FF; HBM input setup -58.1 ps SS and hold -12.0 ps FF; output setup -1.4 ps; f7a with 0.064 um trunk wires (not an allowed width) read -35.9/+8.5/+0.8; router clean in 70 min on seven threads (16.5 GB); final stage not run; variant f7
s22-route-f4,2026-12-24,4477407,dcs_slice,sign-off,-11.7,-27.8,6.5,0,0,11726,,revised RTL (identifier registers; two-slot HBM command queue with select copies; DONE and fallback map words after the controller takes the writes; map restore and zeroing order fixes); tie repair after placement; 6346 + 622 hold buffers; global route 47.2% without overflow; router clean (1 h 40 min on twelve threads); whole sign-off run: 25 checks pass; rtl fails only on its stale pending row (removed); setup -11.7 ps on 3 endpoints and slew on 26 pins at FF open; variant f4
s23-eco-f4,2026-12-24,28f0038,dcs_slice,sign-off,3.0,0.0,6.0,0,0,,,scripted ECO on sign-off's extraction of f4 with the func constraints: 13 cells resized and one cloned; the R4 clock gate's enable buffered ahead of its ENA pins; 6 slew buffers and 3 hold buffers; one leaf clock net split; every net routed again from its guide after two incremental tries stopped on DRT-1231 (2 h 3 min on twelve threads; 32 GB); slew 318.4 ps at FF; variant f4_eco
t13-eco-f7,2026-12-24,aa1c6dc,dcs,ECO route,-32.9,,-13.4,0,,,,final stage of f7 on the f4 views; sign-off extraction read one corner a session: setup -32.9 ps at SS at the slice HBM input pins and hold -13.4 ps at FF at hbm_cmd_ready (the trunk balanced at SS only; 113 ps of corner-dependent window); 24 slew pins at SS on link drivers into codec_rsp_data; ECO without setup repair (51 slew nets and 7 hold buffers; 62 cells; 116 nets); its incremental route stopped once on DRT-1231 and then stuck at 525 violations (382 shorts); so the ECO database is not used; variant f7_eco
t14-eco-f7,2026-12-24,9fcc6e3,dcs,sign-off,0.2,0.0,0.1,0,0,,,port window ECO on f7 from one-corner sessions on sign-off's extraction (4847 hold buffers removed on 2670 slice input pins; 27 cells added or swapped on 24 pins; 30 slew buffers and 23 resized; one leaf clock net split); every net routed again from its guides (eight passes; 41 min on twelve threads; 16.6 GB); whole sign-off run SIGNOFF PASS dcs with 29 checks; setup +0.2 ps at SS and hold +0.1 ps at FF at hbm_cmd_ready; flat timing -36.0 ps setup SS and -2.3 ps hold FF; flat skew 149.3 ps SS; scan 64 of 64 and MBIST 48 of 48 on the routed netlists; variant f7_eco
t15-clock-f7,2026-12-25,50b095b,dcs,flat timing,-38.2,,-17.1,0,0,,,clock plan ECO on f7_eco (45 BUFx12 behind the lockup link and cluster roots to meet their slices' registers at SS; 7 slew buffers; 3 hold buffers with the slice input pins left to a later window plan); every net routed again from its guides on four threads (2 h 28 min; 14.2 GB); top registers 680.0 to 774.9 ps at SS (f7_eco 635.0 to 750.5) and mean 726.3 ps (691.9); flat timing with f4_clk in func: block skew 99.7 ps SS and 70.2 ps FF (t14 149.3 and 121.6); link crossings 72.4 and 75.4 ps SS; slice pin windows not yet planned again (flat setup -38.2 ps SS; hold -17.1 ps FF); not signed off; variant f7_clk
s24-clock-f4,2026-12-25,50b095b,dcs_slice,sign-off,5.3,0.0,3.1,0,0,,,clock plan ECO on f4_eco (split leaf buffers fed one level up; the register file's leaf placed at its clock pins; one BUFx12 behind each of ten early clock gates; 4 setup repairs; 27 hold buffers); incremental route stopped after diverging (3774 3405 then 15663 at 70% of the third pass); every net routed again from its guides (2 h 56 min on ten threads; 31.7 GB); register spread 73.6 ps at SS (f4_eco 112.2); whole sign-off run SIGNOFF FAIL with 28 checks passed (setup +5.3 ps; hold +3.1 ps; sign-off clock skew 52.8 ps against 109.7); electrical fails on slew (56 pins at SS and 71 at FF; 0.368 ns at u_write_buffer/u_bank_0); not signed off; variant f4_clk
s25-fix-f4,2026-12-25,ddbbf58,dcs_slice,sign-off,7.0,0.0,-2.4,0,0,11736.3,80758,slice input plan on f4_clk (both L2 input buffers moved to their pins; BUFx12f on the late hbm_cmd_ready branch; delay cells ahead of six early registers) with slew repair 15% under the limit (8 buffers on 7 nets) and 8 hold buffers; incremental route stopped on DRT-1231 at two unchanged flops and diverged on its second try (2471 to 9103); every net routed again from its guides (1 h 44 min on 14 threads; 33.3 GB); hbm_cmd_ready window 39.3 to 48.7 ps (setup +20.0 and hold +28.7); whole sign-off run SIGNOFF FAIL with 27 checks passed: slack fails on one hold path (-2.4 ps at FF; codec_rsp_data[56] to u_tracker c1_data[56]); slew worst 273.5 ps; clock skew 54.1 ps; top window plan on f7_clk with these views leaves 14 pins short; not signed off; variant f4_fix
h02-handoff-f7,2026-12-25,b53ecfd,dcs,hand-off,-36.0,-4454.9,-2.3,,,,,make handoff on the signed-off f4_eco slice and f7_eco top with their sign-off folders (the slice signed off again into its own folder: SIGNOFF PASS with 29 checks); 1864 slice and 9913 top signal pins; 64 chains of 1773 to 1774 with 128 lockup latches; mode SDCs of both levels; timing reports of both levels and the flat block in four modes at SS TT and FF (flat setup -36.0 ps SS and hold -2.3 ps FF; clk skew 149.3 ps SS); capture FF flat session killed for memory and run again by hand; collection manifest and sums run by hand after the parser fix; figures are flat WNS TNS and hold
s26-win-f4,2026-12-25,9501ac2,dcs_slice,sign-off,,,-3.9,0,0,,,slice input plan v2 on f4_clk (port_plan.txt: AND2x4 and BUFx12f behind hbm_cmd_ready and SLVT copies; L2 input buffers at their pins) routed again from its guides on 14 threads (28151 3816 2647 64 4 2 2 0 violations; 1 h 56 min; 33.0 GB; 810670 um); windows on sign-off's extraction: hbm_cmd_ready +53.6/+11.1 ps (64.7 ps; f4_clk 39.3) l2_req_valid +13.7/+22.1 l2_rsp_ready +21.5/+19.8; whole sign-off stopped after slack failed 68 of 72: hold -3.9 ps at FF in every mode on codec_rsp_data[56] to u_tracker/c1_data[56]
s26-swap-f4,2026-12-25,63cc099,dcs_slice,sign-off,8.4,0.0,4.0,0,0,11735.9,,flavour swaps on f4_win with every wire kept (swap.tcl; swap_plan.txt): the hold path's three cells to R (-3.86 to +4.01 ps at FF) and four request slot clock gates to L (l2_req_valid setup in the slice 13.7 to 26.3 ps at SS); whole signoff run SIGNOFF PASS dcs_slice with 28 checks (DRC LVS equivalence rtl gatesim mutants coverage); slew 290.1 ps at FF; clock slew 40.8 ps at TT; reset-x and scan-shift (64 of 64) pass on the routed netlists with f7_fix; variant f4_swp
t16-fix-f7,2026-12-25,694f9f1,dcs,sign-off,1.8,0.0,3.9,0,0,,,trunk plan (BUFx8 on clk_trunk_we_1 and clk_trunk_ee_1: slice clock pins within 8.5 ps at SS; 21.3 before) and window plan on the f4_win views (4238 hold buffers removed; 3 cut+swap; 21 input buffer swaps) on f7_clk; every net routed again from its guides (16932 2219 1718 39 8 8 0; 51 min on ten threads; 18.7 GB; 1868560 um); sign-off on f4_hsw failed setup at three l2_req_valid pins (-3.6 ps); on f4_swp whole run SIGNOFF PASS dcs with 29 checks (a first whole run failed levels alone on the slice run's folder name) with setup +1.8 ps at SS and hold +3.9 ps at FF; flat timing: block skew 90.4 ps SS and 66.1 ps FF; func setup +1.1 ps SS; hold -17.5 ps FF on 2003 endpoints; variant f7_fix
t17-flt-f7,2026-12-26,928261c,dcs,flat timing,-2.5,-52.6,-16.9,0,0,,,window plan on flat timing's figures (flat pin tables; port_window.py --flat; link stage D pins timed too) on f7_fix with the f4_swp views: 2766 cells added 598 swapped 67 hold buffers removed; every net routed again from its guides on 14 threads (17299 2152 1547 39 7 7 0; 54 min; 17.5 GB); sign-off stopped after slack failed: setup -0.3 ps at SS at two HBM read pins; flat func: hold -16.9 ps at FF on 12 ports (f7_fix -17.5 ps on 2003 endpoints; TNS -8839.9 to -340.6) and setup -2.5 ps at SS on 74 ports; variant f7_flt
t17-swp-f7,2026-12-26,4f7ecb9,dcs,sign-off,1.1,0.0,4.2,0,0,,,252 flavour swaps with every wire kept on f7_flt (swap_window.py; flow/dcs/swap_plan.txt); whole signoff run SIGNOFF PASS dcs with 29 checks (DRC LVS levels; 6008 s DRC); a first whole run was killed for memory beside two flat sessions and the MBIST build; flat timing in four modes: hold -16.9 ps at FF and -6.2 ps at TT on 59 endpoints behind 12 ports (hbm_cmd_ready and four l2_rsp_ready); func and mbist setup -2.5 ps at SS on 46 endpoints (39 HBM read ports); block skew 91.2 ps SS 75.9 TT 68.4 FF; reset-x scan-shift (64 of 64) and mbist-netlist (48 of 48) pass; variant f7_swp
h03-handoff-f7,2026-12-26,552725c,dcs,hand-off,-2.5,-27.0,-16.9,,,,,hand-off steps of make handoff run one by one on the signed-off f4_swp slice and f7_swp top with their sign-off folders; 1864 slice and 9913 top signal pins; 64 chains of 1773 to 1774 with 128 lockup latches; mode SDCs of both levels (clk mean 335.9 ps slice and 731.8 ps top); timing reports of both levels and the flat block in four modes at SS TT and FF (flat setup -2.5 ps SS and hold -16.9 ps FF); six flat sessions run again one at a time after the first top sign-off run was killed for memory; 68 files with manifest and sums; figures are flat WNS TNS and hold
b02-bench-r3,2026-12-26,81d1e08,dcs,bench,,,,,,,,RTL revision r3 (DR-45 to DR-48): writes wait for the transfer of their VICTIMs and POISONs; double-error losses follow their owner; third request slot; fail flags cleared on a refused MBIST run; bench 19 of 19 items at the slice and 20 of 20 at the top; reset_victim reset_poison reset_convert poison_owner request_rate and mbist_refused_fail fail at 496ab50; read_beats_per_kcycle 984 (976); 2600 of 2600 workload responses in five cycles
s27-route-r3,2026-12-26,81d1e08,dcs_slice,detailed route,9.6,0.0,-8.2,0,0,10437.3,69978,RTL revision r3 synthesized and placed on six threads as variant r3b: 69946 cells at synthesis (r2chk on 496ab50: 68047); 13647 flops (+333); utilization 54.1%; func setup +9.6 ps at SS on placement parasitics (WNS TNS and hold are of placement); 5914 + 504 hold buffers; global route 47.76% without overflow; router clean after nine passes (29471 4216 2785 82 18 7 6 6 0; route step 220 min on ten threads beside CI runs; 32.7 GB); final stage and sign-off not run
s28-signoff-r3,2026-12-27,81d1e08,dcs_slice,sign-off,-33.2,,4.9,,0,12049,,whole signoff run of r3b: 25 checks pass (DRC LVS equiv crossings routing bench coverage mutants gatesim 24 of 24); fails slack (setup -33.2 ps at SS at l2_rsp_valid and -22.7 ps at the head gate ENA; 22 endpoints) electrical (slew 329.2 ps at SS on four nets) clocks (port skew 51.8 ps at one register) and record; the ECO r3b_eco (56 cells 139 nets) was routed incrementally and stopped after two passes at 3872 violations
s28-swap-r3,2026-12-27,4a571a4,dcs_slice,sign-off,-1.8,,3.4,,0,12049,,r3b_swp: 37 flavour swaps on r3b with every wire kept (flow/dcs_slice/swap_plan_r3.txt); whole signoff run: 26 checks pass (clocks DRC LVS equiv routing gatesim mutants coverage IR); fails slack (output setup -1.8 ps at SS at hbm_cmd_wdata[133]; internal setup met) electrical (slew 329.2 ps at SS on 17 pins and 325.9 ps at FF on 27; three nets need buffers) and record; 95 min on eight jobs
t18-route-r3,2026-12-27,da3ce0f,dcs,detailed route,-77.5,,-9.8,0,0,,57249,top of r3 on the r3b slice views: 25720 cells at synthesis; tree and global route hold repair leave hbm_cmd_ready and l2_rsp_ready to the window plan and stop at the buffer limit (10288 hold buffers); variant r3 with a 60 um cluster fence overflowed in global route (codec at 98.6% of a 20 um square) and was stopped; r3w with 90 um: no overflow after five extra iterations (26.64%); 752 hold buffers; WNS and hold are the flow's own reading on the global route; detailed route clean after eight passes (15451 1943 1353 32 4 3 3 0) in 1 h 31 min on nine threads and 17.1 GB; final stage on the r3b_swp slice; no ECO round or sign-off
s29-eco-r3,2026-12-27,e823009,dcs_slice,eco route,-6.8,,,0,0,,,r3b_eco (s28 ECO: leaf split; six slew buffers; 47 resized; two enable buffers; two hold buffers) routed again from its guides: clean after seven passes (29897 3994 2935 100 24 24 0) in 3 h 13 min on twelve threads and 32.9 GB; read in sessions from sign-off's timing session with the r3 swaps applied (WNS at SS; hold figure is the margin listed at FF: no endpoint under 0 ps (the 4 meant as ps read 0.004 ps)); slew 356.8 ps at SS on net12054 (63 SE pins); port skew 70.1 ps at u_mbist/check_read[5] behind the split leaf; whole sign-off not run; second ECO r3b_ec2 (swaps first; BUFx12f on net12054; no leaf split; 63 cells 151 nets) route started
t19-clock-r3,2026-12-27,e823009,dcs,clock plan,-16.3,,-31.3,,,,,window tables of r3w on the r3b_swp views (WNS is setup at SS and hold at FF of the slice input pins: 674 pins short at SS and 15 at FF); clock plan with the slice mean 333.6 ps: 44 BUFx12 stages; ECO r3w_clk (44 nets delayed; one leaf split; eight slew and eight hold buffers; 62 cells 96 nets); route stopped in its second pass (15624 after the first) to free memory for the slice's route; ECO made again with no leaf split (TOP_ECO_SLEW 1000): 60 cells 93 nets; not routed
s29-ec2-r3,2026-12-27,d7e2c66,dcs_slice,eco route,-5.2,,,0,0,,,r3b_ec2 (the 37 r3 swaps first; BUFx12f on net12054; no leaf split; flow repair: 63 cells 151 nets) routed from its guides: clean after seven passes (29396 4044 2959 104 2 2 0) in 2 h 21 min on fourteen threads and 33.5 GB; in sessions from sign-off's timing session: no slew over the limit; setup -5.2 ps at SS at slot 2 gates (WNS); hold figure is the margin listed at FF: no endpoint under 0 ps (the 4 meant as ps read 0.004 ps); port skew 50.4 ps; four swaps (swap_plan_r3e.txt; variant r3b_esw) read setup over 0 ps and port skew 43.6 ps; on r3b_esw's own extraction setup -0.24 ps at four gate enables; two more swaps timed there read setup +1.6 ps at SS and port skew 44.0 ps (plan of six); whole sign-off not run
s30-signoff-r3,2026-12-27,d7124bf,dcs_slice,sign-off,3.3,,3.9,0,0,12052,,r3b_esw (r3b_ec2 with the six swaps of swap_plan_r3e.txt; every wire kept): whole signoff run SIGNOFF PASS dcs_slice with 28 checks; setup +3.3 ps at SS (l2_rsp_ready to an R4 gate enable); output setup +5.9 ps; hold +3.9 ps at FF; port skew 44.0 ps; clock skew 87.4 ps; 71.94 mW; 70 min on eight jobs; slice mean latency at SS 331.5 ps
s30-window-r3,2026-12-27,d7124bf,dcs,window tables,-51.0,,-12.0,,,,,r3w on the r3b_esw views with the clock plan (slice mean 331.5 ps: 39 stages) as a pre-edit of the window sessions (WNS is setup at SS and hold at FF of the slice input pins: 2142 of 11781 short at SS and 2 at FF); plan with removals only where setup misses: 4609 hold buffers on 2345 pins and 15 misses; windows (SS setup plus FF hold) of hbm_cmd_ready -12.3 to -8.6 ps and l2_rsp_ready -11.8 to -2.9 ps on every slice; 27 slice swaps (swap_plan_r3w.txt) widen the slice's own windows from 26.4 and 8.8 ps to 49.8 and 22.3 ps in sessions on r3b_esw's extraction; top ECO not made
s30-signoff-esx,2026-12-27,b49a548,dcs_slice,sign-off,3.3,,3.9,0,0,12052,,r3b_esx (r3b_esw with the 27 window swaps of swap_plan_r3w.txt; every wire kept): whole signoff run SIGNOFF PASS dcs_slice with 28 checks; setup +3.3 ps at SS; output setup +5.9 ps; hold +3.9 ps at FF; port skew 44.0 ps; windows of hbm_cmd_ready and l2_rsp_ready 49.8 and 22.3 ps in sessions; the top's windows on its views +7.3 to +10.9 and +2.8 to +11.7 ps; window plan with 12 estimated misses; top ECO r3w_cw (77 cells; 4407 nets) routing
s30-signoff-top,2026-12-27,702860d,dcs,sign-off,-12.7,-72.3,-0.8,0,0,,,r3w_cw (r3w with the clock plan of 39 stages and the window plan: 4609 hold buffers removed; 20 swaps; two HB1xp67; eight slew and eight hold buffers; 77 cells; 4407 nets) routed from the guides: clean after seven passes (15884 2110 1443 33 9 9 0) in 1 h 05 min on eight threads and 15.0 GB; final stage on r3b_esx; whole signoff run on r3b_esx (stopped by the OOM killer after its IR check: DRC routing clocks sdc mutants did not end): slack 78 of 84 (setup -12.7 ps at SS on 15 input pins of slices 0 to 3; hold -0.76 ps at FF on 2 at u_slice_4/hbm_cmd_ready); electrical 13 of 25 (slew 403.6 ps at SS on u_link_7/_0922_); ir 1 of 2 (VSS 2.0009%); LVS equiv crossings bench gatesim coverage power pass; flat func: setup -29.2 ps at SS; hold -34.9 ps at FF; block skew 156.7 ps; scan shift 64 of 64; MBIST 48 of 48; RESET-X FAIL (queued bits of the return buffer)
s31-eco-slice,2026-12-28,cafed96,dcs_slice,eco route,,,,,,,,r3b_esr (r3b_esx with the three reset gates of reset_plan_r3.txt and the three HB1xp67 of window_plan_r3.txt; 6 cells; 11 nets; no repair): the incremental route stopped on a pin without an access point (u_return_buffer/g_bank[0].hold[144]/SE) and its retry routed every net again (29505 violations after the first pass); started again with the pin named ahead (152 nets freed): 1758 then 4389 and 3852 violations over two passes at about 40 min a pass on ten threads and 30 GB; stopped as not converging; not laid out; the gates as text in the r3b_esh netlist give RESET-X PASS
s31-signoff-esh,2026-12-28,f9a1f9e,dcs_slice,sign-off,3.3,,3.9,0,0,12052,,r3b_esh (r3b_esx with the ten R swaps of swap_plan_r3h.txt on the earliest paths from hbm_cmd_ready; every wire kept): whole signoff run SIGNOFF PASS dcs_slice with 28 checks; slack 72 of 72; electrical 25 of 25; clocks 20 of 20; setup +3.3 ps at SS; hold +3.9 ps at FF; 71.94 mW; bench 984 read beats per 1000 cycles; hbm_cmd_ready hold at FF at the top +13.4 ps on every slice; about 80 min on six jobs
s31-eco-top,2026-12-28,83b7c8c,dcs,eco route,6.6,,-3.9,0,0,,,r3w_c2 (r3w_cw with eco_plan_r3.txt: BUFx12 ahead of the clock pins of slices 0 to 3; two BUFx2 SL swaps at hbm_cmd_ready of slices 4 and 5; a BUFx12f on u_link_7/_0922_; straps.tcl: 714 M7 straps and 42126 via arrays over the slices; the ECO's 2 slew and 3 hold buffers; 12 cells; 24 nets) routed alone: clean after five passes (369 194 194 2 0) in 53 min on eight threads and 15.3 GB; sessions on its sign-off extraction with the r3b_esx views: setup +6.6 ps at SS at every slice pin; hold -3.9 ps at FF at hbm_cmd_ready of slices 2 to 5 only; with the r3b_esh views hold +5.1 ps; no slew violation
s31-flat-r3,2026-12-28,f9a1f9e,dcs,flat timing,-25.7,-3829.6,-22.0,,,,,r3w_c2 on r3b_esh netlists and sign-off SPEF (func at SS and FF): setup -25.7 ps at SS (+111.9 at FF); hold -10.9 ps at SS and -22.0 ps at FF; block skew 137.4 ps at SS and 103.4 ps at FF (s30: 156.7 and 116.2); link crossings 77.3 and 61.9 ps at SS and 48.0 and 50.1 ps at FF
s31-signoff-top,2026-12-28,dea295c,dcs,sign-off,7.0,,5.1,0,0,,,r3w_c2 on r3b_esh: whole signoff run SIGNOFF PASS dcs with 29 checks (the third run: the first stopped once slack and electrical failed only on their pending rows; the second killed by the OOM killer beside flat timing); slack 84 of 84 (setup +7.0 ps at SS at l27_rsp_ready of slice 7; hold +5.1 ps at FF from slice 6 to its link stage; shift and capture setup +1815.5 ps); electrical 25 of 25; IR 1.74% VSS and 1.66% VDD; DRC LVS routing clocks 32 of 32 bench 16 of 16 gatesim 24 of 24 mutants pass; 5926 s to DRC on ten jobs; ir-sum 2.05% and 2.13%; vt-share 9.1 12.8 9.4%; RESET-X FAIL (reset gates not in the layout)
b03-codec-count,2026-12-29,20bc877,dcs,bench,,,,,,,,codec_count phase appended to the top's first bench run: 520 two-sector fallback READs a slice of four sets whose every word holds two bit errors (33280 uncorrectable words); fails with bit 15 of the uncorrectable count dropped (dcs_config.sv line 129); model clears codec and refused counts on rst_n; function checks pass at both levels on c4dd208 and 20bc877 (top bench 16 of 16 in 74 s on c4dd208; mutants 27 of 30 and 17 of 20; slice 30 of 30 and 19 of 20); gatesim not run
s32-route-base,2026-12-29,aaf54ff,dcs_slice,detailed route,,,,0,,,69946,RTL revision r3 rebuilt from the committed files as variant base (no layout database on the machine): synthesis 69946 cells in 5 min 43 s; placed and tree on six threads (5914 hold buffers at the tree and 504 at global route as in s27); detailed route on fourteen threads: 29471 4216 2785 violations after its first three passes (as s27) in about 63 85 and 77 min at up to 32.5 GB; route not ended when recorded; next ECO base_ck planned (r3 swaps; reset gates; slice clock plan; every net routed again)
s33-eco-slice,2026-12-30,98694d1,dcs_slice,eco route,,,,,0,,,"base_ck (base with the 74 swaps of swap_plan_r3.txt, swap_plan_r3w.txt and swap_plan_r3h.txt; the scan enable buffer of eco_plan_r3.txt; the three reset gates of reset_plan_r3.txt; the 17 BUFx12 stages of the base's clock plan; the flow's repair: 6 slew and 51 hold buffers; 156 cells 329 nets) routed from its guides: clean after eight passes (29426 4027 2878 61 10 8 8 0) in 4 h 44 min on fourteen threads and 34.4 GB; clock plan session on its SS extraction: mean 332.1 ps, six branches still early (288.4 to 295.6 ps), none late; sign-off run not ended at this record"
s33-grt-top,2026-12-30,98694d1,dcs,global route,,,,0,,,,"top base on the slice base views: global route on two threads beside the slice route, 47 min, 5.6 GB: no overflow, 26.64% usage, 215 buffers in 430 nets, 752 hold buffers (equal to t18); detailed route on ten threads started after the slice route, not ended at this record"
