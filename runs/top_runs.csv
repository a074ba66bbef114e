run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
t01-synth-top,2026-12-22,0b6f2be,dcs,synth,-340.7,-5907.1,3.4,,,3134.2,23263,dcs_slice a black box; link stages 2131 cells each; codec 4069; LVT 74.2% SLVT 25.8%; flow constraints without wires
t02-place-fence,2026-12-22,0b6f2be,dcs,place,,,,,,,,placeholder slice abstract 178 x 125 um; detailed placement failed (DPL-0036) on 106 cells in the cluster fence; fences now end after global placement
t03-place-top,2026-12-22,0b6f2be,dcs,place,-952.1,-22219.5,7.4,0,,4531.2,38100,slice views from the s05 placement; die 1669.968 x 208.580 um; func mode at SS; link chains +257.0 ps; mbist_run to u_slice_7 -952.1 ps
