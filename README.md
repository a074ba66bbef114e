# Annatto-DCS

Annatto-DCS is the GPU's tag-in-ECC HBM cache block in ASAP7 at 1.06 GHz
(943 ps). Each of its eight slices uses one HBM3E pseudo-channel as a
direct-mapped, sectored cache of 64-byte lines, with each line's tag held
in the ECC bits of its beats, so every read beat brings its own tag and
is corrected together with its data before the hit or miss is decided.
Sets that suffer a double error move to a fallback format served by a
shared strong-ECC codec at the top, beside the TAP, the MBIST controller
and the configuration registers. The block is hardened as two levels:
`dcs_slice`, placed eight times with one outline, and the top `dcs`.

![The top dcs, routed variant f7_swp on the signed-off slice f4_swp: slice outlines, their macros, the top's cells and the clock trunk](runs/pictures/dcs_top.png)

The RTL was frozen at 0165d1d and revised twice since. Revision r2 took
the slice's setup paths named by the s20 sign-off report and the
functional misses that bench runs and design review found (findings
DR-18 to DR-32 in `doc/design_review.rst`). Revision r3 mends four
defects that legal inputs at the ports showed on the laid-out design
(DR-45 to DR-48, `runs/b02-bench-r3.rst`): a write no longer destroys a
dirty or poisoned sector before its VICTIM or POISON has reached L2, so
a core reset cannot lose it; a double-error loss is reported to its own
line's readers, or to every reader of the sector when no owner can be
learned; the request port takes one transfer per cycle; and a refused
MBIST run shows no fail flags. The interface specification states the
revised rules and closes fourteen points that its readers had to guess.

**The signed-off top and the hand-off described below are of the RTL at
496ab50, before revision r3. At this commit the r3 slice is signed off
(variants r3b_esw and r3b_esx, s30, and r3b_esh, s31: SIGNOFF PASS
dcs_slice); the r3 top is signed off as r3w_c2 on r3b_esh (s31: SIGNOFF PASS dcs), with the reset of three slice registers not yet in the layout (RESET-X fails, below). The hand-off of the r3 pair has not been
written. The sign-off runs named here were made before the bench run
`codec_count` (b03) was added; on the bench as it is now, the function
checks (bench, coverage and mutants) were run again at both levels, and
gatesim was not.**
Revision r3 passes the bench at both levels, and its layout is under way
(table "Revision r3 layout" below):

- The r3 slice was routed clean (s27) and finished to GDS as r3b. Its
  whole `signoff run` (s28) passed 25 checks, among them DRC, LVS,
  equivalence and gatesim, the first gate-level simulation of r3. It
  failed on setup at SS (-33.2 ps at `l2_rsp_valid`, -22.7 ps at the
  return buffer's head gate), slew on four nets (329.2 ps against 320)
  and the port skew of one register (51.8 ps against 47.15).
- 37 flavour swaps, which keep every wire, mend the setup and port skew
  misses in timing sessions on sign-off's extraction, but not the slew
  of three of the four nets, whose drivers need buffers and a route
  (variant r3b_swp, `flow/dcs_slice/swap_plan_r3.txt`). Its whole
  `signoff run` passed 26 checks, clocks among them, and failed on that
  slew (329.2 ps at SS, 325.9 ps at FF) and on output setup of -1.8 ps
  at `hbm_cmd_wdata[133]`; hold +3.4 ps.
- That scripted ECO (r3b_eco) was routed again from its guides (s29):
  clean after seven passes in 3 h 13 min. Read in timing sessions on
  sign-off's extraction, it is further from sign-off than r3b_swp: the
  scan enable net that its slew repair left alone came back at 356.8 ps
  at SS, and the clock leaf that it split put `u_mbist/check_read[5]`
  70.1 ps after the registers' mean (limit 47.15). Its whole `signoff
  run` was not made.
- A second ECO (r3b_ec2, `runs/s29-eco-r3.rst`) applies the 37 swaps
  first, puts one BUFx12f on that scan enable net
  (`flow/dcs_slice/eco_plan_r3.txt`) and splits no clock leaf. Routed
  from its guides, clean after seven passes (2 h 21 min), it reads in
  the same sessions no slew over the limit, setup -5.2 ps at three
  request slot gates and port skew 50.4 ps. Four flavour swaps
  (`flow/dcs_slice/swap_plan_r3e.txt`, variant r3b_esw) bring those
  sessions to setup and hold over 0 ps and port skew 43.6 ps on the
  ECO's extraction, but on r3b_esw's own extraction four clock gate
  enables still missed setup at SS by up to 0.24 ps; two more swaps on
  their clock leaves read setup +1.6 ps at SS, hold over +3 ps at FF and
  port skew 44.0 ps there.
- r3b_esw with all six swaps is signed off (s30, `runs/s30-signoff-r3.rst`):
  its whole `signoff run` ends **SIGNOFF PASS dcs_slice** with 28 checks
  passed, setup +3.3 ps at SS (`l2_rsp_ready` to an R4 gate enable),
  hold +3.9 ps at FF, port skew 44.0 ps and clock skew 87.4 ps.
- The r3 top (t18) now passes global route on the r3 slice views, once
  its west cluster fence was widened from 60 to 90 um (the codec had
  been packed to 98.6% of a 20 um square, and the router overflowed
  there). It was then routed clean in eight passes (1 h 31 min on nine
  threads) and finished to GDS on the swapped slice. On the r3b_swp
  views its window tables (t19) show 674 slice input pins short of
  setup at SS (worst -16.3 ps, HBM read data behind flow hold buffers)
  and 15 short of hold at FF (worst -31.3 ps, `hbm_cmd_ready`). Its
  clock plan (44 BUFx12 stages, `runs/t19-clock-r3.rst`) was applied
  by the ECO; its route was stopped in its second pass to give the
  slice's route the memory, and the ECO was made again without a clock
  leaf split, not yet routed.
- On the signed-off slice's views, with the clock plan put into the
  window sessions as a pre-edit (s30), the top's window at
  `hbm_cmd_ready` (-12.3 to -8.6 ps) and `l2_rsp_ready` (-11.8 to
  -2.9 ps) is negative on every slice: setup slack at SS plus hold slack
  at FF, which an edit at the top moves only by the edited path's SS
  delay less its FF delay. The slice's own windows at
  those pins are 26.4 and 8.8 ps. 27 flavour swaps in the slice
  (`flow/dcs_slice/swap_plan_r3w.txt`, variant r3b_esx) widen them to
  49.8 and 22.3 ps in timing sessions on sign-off's extraction, with
  every check those sessions read still met. Its whole `signoff run`
  ends **SIGNOFF PASS dcs_slice** (28 checks, setup +3.3 ps, hold
  +3.9 ps, port skew 44.0 ps); it is the slice that the top takes.
- On the r3b_esx views the top's windows at those pins are positive
  (+7.3 to +10.9 and +2.8 to +11.7 ps). The window plan still lists 12
  estimated misses (-15.2 to -0.3 ps), where the fastest driver on offer
  is too slow at slices 0 to 3 and `hbm_cmd_ready` of slices 4 and 5
  misses hold by about 3 ps.
- The ECO with the clock plan and that window plan (r3w_cw) was routed
  clean in seven passes (1 h 05 min on eight threads) and finished to
  GDS on r3b_esx. Its whole `signoff run`, the first of an r3 top
  (`runs/s30-signoff-r3.rst`), was stopped for memory after its IR
  check; DRC, routing, clocks, the SDC checks and mutants, run again
  alone, pass. It fails on slack, slew and IR: setup -12.7 ps
  at SS on 15 slice input pins of slices 0 to 3 (the L2 ready and valid
  and HBM command ready pins), hold -0.76 ps at FF on two
  (`u_slice_4/hbm_cmd_ready`), and slew 403.6 ps at SS on one fanout
  net of slice 7's link stage; LVS, equivalence, crossings, bench,
  gatesim, coverage and power pass. On the same netlists the
  scan chains trace (64 chains of 1,814 to 1,815 flops) and MBIST names
  48 of 48 macros, but the four-state reset simulation fails
  (RESET-X FAIL): three bits of the return buffer's `queued` count stay
  unknown through reset, since the netlist applies their synchronous
  reset through gates that reconverge on each flop's own output. Scan
  shift passes through all 64 chains. The sign-off run's IR check reads
  2.0009% on VSS against 2%, and flat timing in func misses setup by
  29.2 ps at SS, hold by 33.0 and 34.9 ps at SS and FF, and the block
  skew of 100 ps with 156.7 ps at SS: slice 0's clock tap arrives about
  40 ps before slice 4's, and the r3 trunk was not levelled.
- A second ECO round (s31, `runs/s31-eco-r3.rst`) reads each slice
  pin's slack in timing sessions built from that sign-off run and mends
  the misses at their cause. At the top (r3w_c2,
  `flow/dcs/eco_plan_r3.txt`): one BUFx12 ahead of the clock pins of
  slices 0 to 3, which delays each of them by about 24 ps at SS and 15
  ps at FF and not its link stage; a BUFx2 in SL in place of the
  HB1xp67 at `hbm_cmd_ready` of slices 4 and 5; a BUFx12f at the centre
  of the `u_link_7` fanout net; and a second VDD and VSS pair of M7
  straps over each slice, where no signal runs on M7
  (`flow/dcs/straps.tcl`), which brings the static drop on r3w_cw's
  database from 2.0009% to 1.74% on VSS and from 1.88% to 1.66% on
  VDD. Only the 24 nets that the ECO touched were routed again, clean
  after five passes. In the slice (r3b_esh), ten gates on the earliest
  paths from `hbm_cmd_ready` went to the R flavour with every wire kept
  (`flow/dcs_slice/swap_plan_r3h.txt`), which gives that pin 13.4 ps
  more hold at FF on every slice at the top. The slice's whole run ends
  **SIGNOFF PASS dcs_slice**; the top's whole run on it ends **SIGNOFF PASS dcs** (29 checks passed; setup +7.0 ps at SS, hold +5.1 ps at FF, static drop 1.74% on VSS and 1.66% on VDD).
- The reset of `queued` is not in the layout. An AND2 ahead of each of
  the three D pins (`flow/dcs_slice/reset_plan_r3.txt`) makes the reset
  controlling, and with the gates put into the netlist as text
  (`tests/cases/reset_x_gates.sed`) `make reset-x` ends RESET-X PASS;
  but that ECO's incremental route stopped on a pin without an access
  point, and its retry did not converge (3,852 violations after the
  second pass), so it was stopped and the swapped slice taken instead.
  RESET-X fails on the r3w_c2 and r3b_esh netlists as on r3w_cw.

The figures below come from the runs named in the last column, recorded
in `runs/runs.csv` with their commits. Layout, timing and sign-off
figures are of the RTL at 496ab50; rows marked r3 are of this commit's
RTL.

On the RTL at 496ab50 the slice is signed off as variant f4_swp (s26),
with the block's clock plans in it: its whole `signoff run` ends
**SIGNOFF PASS dcs_slice** with 28 checks passed (DRC, LVS, equivalence,
the RTL comparison, gatesim, mutants and coverage among them), setup
+8.4 ps at SS and hold +4.0 ps at FF. It is the clock-planned slice of
s24 with the input plan of s25 routed again (f4_win, `doc/plan.rst`
section 9.9), which gave `hbm_cmd_ready` a 64.7 ps window, and seven
cells swapped for their twins in another threshold flavour with every
wire kept (`flow/common/swap.tcl`): three on the one hold path that the
reroute had broken (-3.9 ps) and four clock gates on the latest
`l2_req_valid` paths. The top is signed off anew as f7_swp (t17), on the
signed-off slice f4_swp. Its window plan now meets flat timing's
figures, since the slice views carry only each pin's longest path
(`doc/plan.rst` sections 9.11 and 9.12): 2,766 delay cells went in ahead
of the HBM read pins, the L2 pins and the link stages' registers, the
top was routed again from its guides (f7_flt), and 252 cells were then
swapped for their other flavour with every wire kept (f7_swp). Its whole
`signoff run -D variant=f7_swp -D slice_variant=f4_swp` ends **SIGNOFF
PASS dcs** with 29 checks passed (DRC, LVS, routing, slack 84 of 84
items with setup +1.1 ps at SS and hold +4.2 ps at FF, clocks,
exceptions, IR, bench, gatesim, mutants and levels among them). A first
whole run had been killed for memory beside two flat sessions and the
MBIST build. The block's clock spread meets 100 ps: flat timing of
f7_swp on f4_swp reads 91.2 ps at SS and 68.4 ps at FF in func (t17).
Flat timing misses hold at FF on 59 endpoints behind 12 ports (-16.9 ps,
against 2,003 endpoints in t16), all at `hbm_cmd_ready` and four
`l2_rsp_ready` pins, whose windows are shorter than any delay cell can
serve, and setup at SS by up to 2.5 ps on 46 endpoints behind 39 HBM
read ports. `signoff/pending` lists every known miss. The slice's
sign-off figures come from s26 (f4_swp), the top's from t17 (f7_swp), on
layouts made by the flow at 63cc099 (the slice) and 4f7ecb9 (the top);
the hand-off (h03) is of this pair.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, slice | 943 ps | +8.4 ps at sign-off in func and mbist (`u_tracker` port_entry[0] to writer_set[17]), +112.1 ps at TT; shift and capture met at 10 ns (s23: +3.0 ps) | s26 | met |
| Hold at FF, slice | no violation | +4.0 ps at sign-off at FF (`codec_rsp_data[56]`, after its three cells went to the R flavour; f4_win: -3.9 ps), +14.6 ps at SS, every mode | s26 | met |
| Slew, slice | 320 ps | 290.1 ps at FF, worst pin; every corner within the limit; clock pins 40.8 ps at TT (limit 60) | s26 | met |
| Core clock at SS, top | 943 ps | whole sign-off run of f7_swp on f4_swp: setup +1.1 ps at SS (`hbm_cmd_ready` of slice 5), hold +4.2 ps at FF (link stage 3 to 2), slack passes 84 of 84 items over four modes and three corners; SIGNOFF PASS (t16 f7_fix: +1.8 and +3.9 ps) | t17 | met |
| Hit latency | 5 cycles from HBM port to L2 port | exact 5 cycles asserted on every normal beat (2,600 of 2,600 in the workload run), and after a stall once the queue has drained | b02, DR-17 | met in RTL simulation (r3) |
| Sustained read rate | at least 900 beats per 1,000 cycles | 984 (lowest slice, workload run; 976 before r3); 16 single-sector READs taken in 16 cycles (23 before r3) | b02 | met in RTL simulation (r3) |
| Slice utilization | 53% | 53.2% after placement, as the outline was sized (s20 and s22); 54.1% for r3 in the same outline (s27); the routed figure is reported beside it by `make utilization-channels` (58.1% in s20) | s22, s27 | met at freeze; r3 within the floorplan check's 50% to 58% |
| Slice size | about 25,000 instances planned | 68,089 cells after placement, 79,579 placed on the routed slice (s20); 69,978 after placement for r3 (s27) | s20, s27 | over plan |
| Top's own logic | 28,000 cells (limit) | 25,997 cells at synthesis | t04 | met |
| SLVT share | at most 32% of cells | 9.9% slice, 11.0% top, 9.9% block on the routed databases | t11 | met |
| Channels between slices | at most 10 um | 5.184 um | plan 7.1 | met by construction |
| Routing layers | slices M1 to M6, top to M7, M8 and M9 power | both levels routed with no violation (the slice in 1 h 56 min on 14 threads, the top in 54 min on 14, every net from its guides); DRC, LVS and routing pass in the whole sign-off runs of the slice (s26) and the top (t17) | s26, t17 | met |
| Scan | 64 placement-ordered chains within 2%, lockup latches | chains of 1,773 to 1,774 flops with 128 lockup latches, traced through the routed netlists of the top f7_swp and the slice f4_swp; SCAN-SHIFT PASS through all 64 (`make scan-shift`) | t17 | met |
| MBIST through the TAP | March C- on 48 macros, failing macro named | clean run, then a planted fault in each of the 48 macros, each named through the TAP (48 of 48), on the routed netlists of the top f7_swp and the slice f4_swp (`make mbist-netlist`) | t17 | met |
| Skew | 100 ps block, 30 ps at the link crossings | f7_swp on the signed-off slice f4_swp, flat timing: func 91.2 ps at SS, 75.9 ps at TT and 68.4 ps at FF (t16: 90.4 and 66.1; t14: 149.3 and 121.6); the same in mbist, shift and capture; link crossings 75.7 ps (slice to link stage) and 77.8 ps along the link chain at SS, 50.6 and 53.2 ps at FF; `tck` 13.6 ps | t17 | block met in every mode at all three corners; link crossings missed |
| Flat timing | every mode at SS and FF | f7_swp with f4_swp, func: hold -16.9 ps at FF on 59 endpoints behind 12 ports (`hbm_cmd_ready` of every slice, `l2_rsp_ready` of slices 0, 1, 4 and 5; t16: 2,003 endpoints, -17.5 ps), setup -2.5 ps at SS on 46 endpoints behind 39 HBM read ports (t16: met), hold -6.2 ps at TT; mbist alike; shift and capture meet setup by over 1.8 ns and miss hold as func does at FF and TT (`doc/plan.rst` section 9.12) | t17 | open |
| Static IR drop | 2.0% top, 0.4% slice, 2.4% summed, at workload power | slice 0.393% on VDD and 0.391% on VSS at the register file; top 1.83% on VDD and 1.94% on VSS at the 960 bump points; summed 2.22% and 2.33% (`make ir-sum`) | s20, t11 | met |
| Static IR drop per mode | same shares, each mode at its own activity | summed worst drop VDD/VSS: func 1.968/2.061%, mbist 1.173/1.226%, shift and capture 0.319/0.336% (`make ir-modes`, estimates) | r12 | met |
| Bench, coverage, mutants | signoff bars | bench 12 runs at each level on r3 with the new tests `reset_victim`, `reset_poison`, `reset_convert`, `poison_owner`, `request_rate` and `mbist_refused_fail`, which fail on the RTL before r3; coverage passes; mutants pass their bars, 30 of 30 and 19 of 20 at the slice (91 survives: it changes only the order of a two-sector write's commands, which no rule fixes) and 27 of 30 and 17 of 20 at the top (16, 23, 25, 95, 102 and 104 survive, of which 16, 95, 102 and 104 are argued equivalent), listed in `runs/b02-bench-r3.rst`; at the top the first run now ends with `codec_count`, which reads CODEC_COUNT's uncorrectable half past bit 15 and fails with that bit dropped, and the function checks pass again at both levels with the same survivors (`runs/b03-codec-count.rst`) | b02, b03, CI | met; survivors open |

### Revision r3 layout

Figures of this commit's RTL, from the runs named; rows marked SIGNOFF PASS are signed off.

| Item | Measured | Run | State |
|---|---|---|---|
| Slice to GDS | r3b: 69,946 cells at synthesis, 54.1% utilization after placement, routed clean after nine passes | s27, s28 | done |
| Slice sign-off, r3b | whole run: 25 checks pass (DRC, LVS, equivalence, crossings, routing, bench, coverage, mutants, gatesim 24 of 24); setup -33.2 ps at SS (`l2_rsp_valid`), hold +4.9 ps, slew 329.2 ps at SS on four nets, port skew 51.8 ps at one register | s28 | SIGNOFF FAIL |
| Slice flavour swaps, r3b_swp | 37 swaps, every wire kept; whole run: 26 checks pass (clocks, DRC, LVS, gatesim, mutants among them); output setup -1.8 ps at SS (`hbm_cmd_wdata[133]`), internal setup met, hold +3.4 ps, slew 329.2 ps at SS on 17 pins and 325.9 ps at FF on 27 | s28 | SIGNOFF FAIL |
| Slice ECO with buffers, r3b_eco | 56 cells new or resized, 139 nets; the incremental route stopped after two passes (s28); routed again from the guides, clean after seven passes in 3 h 13 min, 32.9 GB; in sessions on sign-off's extraction with the r3 swaps: setup -6.8 ps at SS (a request slot gate's ENA behind the ECO's enable buffer), slew 356.8 ps at SS on the scan enable net `net12054`, port skew 70.1 ps at `u_mbist/check_read[5]` behind the split leaf; whole sign-off not run | s29 | set aside |
| Slice second ECO, r3b_ec2 | the 37 swaps first, one BUFx12f on `net12054`, no clock leaf split, then the flow's repair: 63 cells new or resized, 151 nets; routed from the guides, clean after seven passes (29,396 4,044 2,959 104 2 2 0) in 2 h 21 min on fourteen threads, 33.5 GB; in sessions on sign-off's extraction: no slew over the limit, setup -5.2 ps at SS (three slot 2 gates), hold over +4 ps at FF, port skew 50.4 ps | s29 | done |
| Slice swaps on the ECO, r3b_esw | six swaps, every wire kept (`flow/dcs_slice/swap_plan_r3e.txt`); whole run: 28 checks pass; setup +3.3 ps at SS (`l2_rsp_ready` to an R4 gate enable), output setup +5.9 ps, hold +3.9 ps at FF, port skew 44.0 ps, clock skew 87.4 ps, clock slew 54.8 ps, 71.94 mW | s29, s30 | SIGNOFF PASS |
| Slice window swaps, r3b_esx | 27 swaps on r3b_esw, every wire kept (`flow/dcs_slice/swap_plan_r3w.txt`): windows of `hbm_cmd_ready` 26.4 to 49.8 ps and `l2_rsp_ready` 8.8 to 22.3 ps in sessions on r3b_esw's sign-off extraction; whole run: 28 checks pass; setup +3.3 ps at SS, output setup +5.9 ps, hold +3.9 ps at FF, port skew 44.0 ps, clock skew 87.4 ps, 71.94 mW | s30 | SIGNOFF PASS |
| Top window tables, r3w on r3b_esx | same clock plan as a pre-edit; 2,140 pins under 0 ps of setup at SS (worst -50.9 ps), 2 under 0 ps of hold at FF (worst -12.0 ps); windows of `hbm_cmd_ready` +7.3 to +10.9 ps and `l2_rsp_ready` +2.8 to +11.7 ps; plan: 4,609 hold buffers removed on 2,345 pins, 20 swaps, two HB1xp67, 12 estimated misses (-15.2 to -0.3 ps) | s30 | open |
| Top ECO r3w_cw | clock plan (39 stages) and window plan in one ECO, with eight slew and eight hold buffers: 77 cells new or resized, 4,407 nets; routed from the guides, clean after seven passes (15,884 2,110 1,443 33 9 9 0) in 1 h 05 min on eight threads, 15.0 GB | s30 | done |
| Top sign-off, r3w_cw on r3b_esx | whole run, stopped by the OOM killer after IR; DRC, routing, clocks 32 of 32, sdc, constrained, exceptions, mutants and levels then run alone and pass; slack 78 of 84 items (setup -12.7 ps at SS on 15 slice input pins of slices 0 to 3, -72.3 ps in all; hold -0.76 ps at FF on 2 pins at `u_slice_4/hbm_cmd_ready`), electrical 13 of 25 items (slew 403.6 ps at SS on 10 pins of one fanout net of `u_link_7`); LVS, equivalence, crossings, bench 16 of 16, gatesim 24 of 24, coverage, power pass; IR 1 of 2 (VSS 2.0009%) | s30 | fails; no verdict |
| Flat timing, r3w_cw on r3b_esx | func only: setup -29.2 ps at SS (+105.8 at FF), hold -33.0 ps at SS and -34.9 ps at FF, block skew 156.7 ps at SS and 116.2 ps at FF (limit 100), link crossings 98.8 and 57.2 ps at SS (limit 30) | s30 | open |
| Own checks on r3w_cw and r3b_esx | scan shift: 64 of 64 chains, SCAN-SHIFT PASS; chains: 64 chains of 1,814 to 1,815 flops at the top, 8 of 1,705 to 1,706 in the slice, pass; `make mbist-netlist`: 48 of 48 macros named, pass; `make reset-x`: RESET-X FAIL, `l2_rsp_valid` unknown on every slice from 6 cycles after the release, from three bits of `u_return_buffer/queued` whose synchronous reset the netlist applies through gates that reconverge on the flop's own output (their input in reset is 0 for either value of the output) | s30 | open |
| Slice hold swaps, r3b_esh | ten gates on the earliest paths from `hbm_cmd_ready` to the R flavour, every wire kept (`flow/dcs_slice/swap_plan_r3h.txt`): that pin's hold at FF at the top +13.4 ps on every slice; whole run: 28 checks pass, slack 72 of 72, electrical 25 of 25, clocks 20 of 20; setup +3.3 ps at SS, hold +3.9 ps at FF, 71.94 mW | s31 | SIGNOFF PASS |
| Slice reset ECO, r3b_esr | three AND2 reset gates and three HB1xp67 (`flow/dcs_slice/reset_plan_r3.txt`, `window_plan_r3.txt`): 6 cells, 11 nets; the incremental route stopped on a pin without an access point, its retry routed every net again (29,505 violations after the first pass); started again with the pin named ahead: 1,758, 4,389 and 3,852 violations over two passes, not converging; stopped | s31 | not laid out |
| Top second ECO, r3w_c2 | one BUFx12 ahead of the clock pins of slices 0 to 3, a BUFx2 in SL for the HB1xp67 at `hbm_cmd_ready` of slices 4 and 5, a BUFx12f on the `u_link_7` fanout net (`flow/dcs/eco_plan_r3.txt`), 714 M7 straps with 42,126 via arrays over the slices (`flow/dcs/straps.tcl`), and the ECO's two slew and three hold buffers: 12 cells new or resized, 24 nets, routed alone, clean after five passes (369, 194, 194, 2, 0) in 53 min on eight threads | s31 | done |
| Top sign-off, r3w_c2 on r3b_esh | whole run, the third of r3w_c2 (the first was stopped once it showed that the pending rows of slack, slew and IR had no miss left under them, the second was killed for memory beside flat timing): 29 checks pass, DRC, LVS, routing and clocks 32 of 32 among them; slack 84 of 84 items (setup +7.0 ps at SS, `l27_rsp_ready` of slice 7; hold +5.1 ps at FF, slice 6 to its link stage), electrical 25 of 25, IR 1.74% on VSS and 1.66% on VDD, bench 16 of 16, gatesim 24 of 24 | s31 | SIGNOFF PASS |
| Flat timing, r3w_c2 on r3b_esh | func only: setup -25.7 ps at SS (+111.9 at FF), hold -10.9 ps at SS and -22.0 ps at FF, block skew 137.4 ps at SS and 103.4 ps at FF (limit 100), link crossings 77.3 and 61.9 ps at SS, 48.0 and 50.1 ps at FF (limit 30) | s31 | open |
| Own checks on r3w_c2 and r3b_esh | chains: 64 of 1,814 to 1,815 flops at the top, 8 of 1,705 to 1,706 in the slice, pass; `make reset-x`: RESET-X FAIL as on r3w_cw, and RESET-X PASS with the reset plan's gates put in as text (`tests/cases/reset_x_gates.sed`); `make ir-sum`: 2.05% on VDD and 2.13% on VSS summed over both levels (limit 2.4%), pass; `make vt-share`: SLVT 9.1% slice, 12.8% top, 9.4% block, pass; scan shift and MBIST not run again (no flop added; s30 on r3w_cw: pass) | s31 | open |
| Slice rebuilt, base | `make final-slice` from the committed files: 69,946 cells at synthesis, 5,914 and 504 hold buffers, route violations 29,471, 4,216 and 2,785 after the first three passes, each equal to r3b's (s27); route not ended at this commit | s32 | in progress |
| Top to global route, r3w | 25,720 cells at synthesis; cluster fence 90 um (60 overflowed); 10,288 hold buffers at the tree, 752 at global route; no overflow, 26.64% usage | t18 | done |
| Top detailed route, r3w | clean after eight passes (15,451 1,943 1,353 32 4 3 3 0), 1 h 31 min on nine threads, 17.1 GB; final stage and GDS on the swapped slice r3b_swp; no ECO round, sign-off or flat timing yet | t18 | routed; not signed off |
| Top window tables and clock plan, r3w | on the r3b_swp views: 674 slice input pins short of setup at SS (worst -16.3 ps), 15 short of hold at FF (worst -31.3 ps at `hbm_cmd_ready`); clock plan with the slice mean 333.6 ps: 44 BUFx12 stages; ECO r3w_clk 62 cells, 96 nets (one leaf split), its route stopped in the second pass to free memory for the slice; run again with no leaf split: 60 cells, 93 nets, not routed | t19 | open |
| Top window tables, r3w on r3b_esw | clock plan with the slice mean 331.5 ps: 39 stages, put into the window sessions as a pre-edit (23.1 ps a stage at SS); 2,142 of 11,781 pins under 0 ps of setup at SS (worst -51.0 ps, `l2_rsp_ready`), 2 under 0 ps of hold at FF; plan: 4,609 hold buffers removed on 2,345 pins, 15 misses, since the windows of `hbm_cmd_ready` and `l2_rsp_ready` are negative on every slice; ECO not made | s30 | open |

![The top of revision r3, routed variant r3w on the swapped slice r3b_swp: slice outlines, their macros, the top's cells and the clock trunk; the cluster at the west end now spans 90 um](runs/pictures/dcs_top_r3.png)

The picture is drawn by `flow/common/top_shapes.py` and
`flow/common/top_picture.py` from the routed databases of t18 and s28,
with the commands of `make runs/pictures/dcs_top.png TOP_VARIANT=r3w
DCS_SLICE_VIEWS=<results>/r3b_swp`, written under another name.

## Closed and open

Closed in this version: the specification and plan, both Murphi models
(`make model`), the RTL of every unit at full size with the fixes of
review cases DR-13 to DR-17, the top-level bench with its reference
model, constraints for the four modes at both levels, scan stitching
with lockup latches, the clock trees of both levels, stage targets to
GDS and the hand-off views, `make signoff`, the project's own checks
(chains, floorplan, flat timing, Vt share, utilization and channels, IR
sum), and CI (`make ci`) with the function checks and coverage, the
slice flow through global placement with its constraint, chain and
floorplan gates, and `signoff run --early` at both levels.

Done in the latest pass (s32), and not closed: interface section 5.2
now says that the key is rewritten invalid first only when it shows the
line valid, as the tracker does; the r3 slice was built again from the
committed files (variant base) to carry the next ECO, with every figure
read so far equal to r3b's (`runs/s32-rebuild-r3.rst`); its route had
not ended at this commit. `scripts/commit_dates.sh` keeps a build folder
usable beside a checkout laid anew.

Done in b03: a bench run that reads CODEC_COUNT past
bit 15, and the model's reset of the register counts on `rst_n`
(`runs/b03-codec-count.rst`). The RTL and the layouts did not change.

Done in s31, and not closed: the second ECO of the
r3 pair, from per-pin slacks read on sign-off's own data: slice clock
pin delays that move slices 0 to 3 and not their link stages, the
slice's hold arc at `hbm_cmd_ready` by flavour swaps (r3b_esh, SIGNOFF
PASS dcs_slice), the slew of one link stage net, and M7 supply straps
over the slices as a scripted ECO stage (`flow/dcs/straps.tcl`); ECO
plans can now add a two-input gate (`gate PIN MASTER NET`), and a
slice ECO route names its pins without access point ahead. The reset
gates were not laid out. Earlier: the r3 slice to GDS with two whole
sign-off runs and 37 flavour swaps (s28), and the top of r3 routed
clean and finished to GDS once its cluster fence was widened (t18).

Closed in the pass of revision r3: RTL revision r3 with its four bench runs (DR-45 to
DR-48) and the reference model of the revised double-error rules, the
interface specification's fourteen open points (the HBM command's field
stability and read order, the codec payloads at the slice's ports, the
refused count's saturation and reset, the judging of an early MBIST
start, the CONFIG answer time of 10 + 2s cycles on slice s, and others),
and the design review rows of the four defects. The Murphi models pass
on this commit (`make model`); the message model answers POISON at a
WRITE for every faulted sector, which section 5.2 now keeps in the map
for a later reader when the owner is unknown (`doc/models.rst`, M-1).

Closed in the pass before: flat timing's hold at FF outside `hbm_cmd_ready`
and four `l2_rsp_ready` pins, the top signed off anew as f7_swp (t17),
and the hand-off of the signed-off pair f4_swp and f7_swp (h03). Flat
timing now writes, beside its verdict, the worst hold and setup from
each input port and into each link stage register, and the top's
window plan meets those figures instead of the ones that the slice
views give (`port_window.py --flat`, `doc/plan.rst` section 9.12); it
put 2,766 delay cells ahead of the HBM read pins, L2 pins and link
stage registers. What the route then moved was won back by 252 flavour
swaps chosen from the routed top's own tables (`scripts/swap_window.py`,
`flow/dcs/swap_plan.txt`), which keep every wire.

Closed two passes before: a new signed-off pair, the slice f4_swp (s26) and
the top f7_fix (t16), each SIGNOFF PASS in a whole run, with the
block's clock spread within 100 ps in every mode; the slice's and the
top's windows at the three narrow slice inputs. The
slice's input plan v2 was routed (f4_win) and its sign-off misses were
mended by flavour swaps, which need no routing (f4_swp, s26). At the
top (t16) the trunk's two early arms got a BUFx8 each, which levels the
slices' clock pins at SS from 21.3 to 8.5 ps (`flow/dcs/trunk_plan.txt`,
`doc/plan.rst` section 9.10); the window plan applies it before it
reads the constraints, can now take out an earlier plan's delay cell
(`cut`) and try larger SLVT input buffers, and a session with a whole
plan applied reads its estimates back, which the sign-off run matched
within 1.3 ps. The simulation cell library takes R cells and L and SL
clock gates, which the swaps put in the netlist.

Closed three passes before: the hand-off of the signed-off pair (h02). `make
handoff` on f4_eco and f7_eco wrote GDS, LEF, Liberty per corner,
netlists, SPEF per corner, the SDC of every mode, pin orders, chain
descriptions and timing reports of each level and of the flat block in
all four modes at SS, TT and FF, with a manifest and SHA-256 sums; one
flat session killed for memory and the final collection were run again
by hand (`runs/h02-handoff-f7.rst`). The ECO now reads the SDC after
sign-off's parasitics, which moves its port reference to sign-off's.

Closed four passes before: the top's timing at the slices' input pins. The
flow's hold repair, run with every corner loaded, had read another port
reference than sign-off's and stacked up to five hold buffers on each
HBM read input. `make window-top` now times every slice input pin at SS
and at FF in sessions of one corner each, on sign-off's extraction, and
writes a plan that the ECO applies: hold buffers come off while hold
keeps 10 ps at FF, and each pin that still misses gets the delay or
input buffer of thirteen candidates, each timed, that leaves it the
largest least slack. The top is then routed again from its guides
(eight passes, clean). The reading of t13 that the trunk moved the HBM
window by 113 ps between the corners was wrong: it set a derated late
arrival against an early one. The window is closed by the 5% derates
over both whole clock paths, about 54 ps at SS and 38 ps at FF
(`doc/plan.rst` section 9.6).

Closed five passes before: the slice's setup and slew at sign-off, by
the scripted ECO on sign-off's extraction of the routed slice (s23), the
hand-off's SPEF per corner and per-mode timing reports (`make
timing-reports`, `doc/integration.rst` section 10), and the README's
picture of the top.

Closed before: the slice's setup paths at their cause in
the RTL (identifier registers, a two-slot HBM command queue), the RTL
comparison of `l2_rsp_data`, the slice's slew at one tie net of 130
loads, utilization judged after placement, the top's exceptions, flat
timing in the mbist and capture modes, MBIST on the routed netlist for
all 48 macros, the per-mode IR reports, pin orders, chain descriptions
and the integration notes (`doc/integration.rst`).

Open first: the reset of three bits of the return buffer's `queued`
count in the slice's layout (RESET-X, `signoff/pending`) and the block's
clock spread (137.4 ps at SS in func against 100). The gate plan
(`flow/dcs_slice/reset_plan_r3.txt`) passes RESET-X with the gates put
into the netlist as text, but its incremental route stopped on a pin
without an access point and then did not converge (s31). The r3 slice
spreads its own registers over 87.4 ps at SS, since the r3 chain never
applied the slice clock plan that brought the f4 slice from 109.7 to
52.8 ps (s24). The next ECO (base_ck, `runs/s32-rebuild-r3.rst`
section 3) puts the r3 swaps, the reset gates and the slice's clock
plan into the rebuilt slice in one round and routes every net again
from its guides, as r3b_ec2 was (2 h 21 min on fourteen threads); the
top then goes to GDS on it, with its clock and window plans, and both
sign-off runs, flat timing in every mode, the reset, scan and MBIST
simulations and the hand-off follow. The top as it stands, r3w_c2 on
r3b_esh, is signed off (s31); its hand-off has not been written. Flat timing of
r3w_c2 on r3b_esh still misses in func: setup -25.7 ps at SS, hold
-22.0 ps at FF, block skew 137.4 ps at SS against 100 and the link
crossings (77.3 ps at SS against 30). `make signoff`
(`scripts/signoff.sh`) runs the r3 chain (the slice to GDS, its ECO and
its swaps, the top to GDS on it, its clock plan and window round, both
ECOs of s31, the sign-off command and the own checks); it has not run
end to end. The ECO rounds that
signed off the pair of 496ab50 stay in the tree outside the build:
`flow/dcs_slice/port_plan.txt` and `swap_plan.txt`,
`flow/dcs/trunk_plan.txt` and `swap_plan.txt`, and the clock plans that
`make clock-plan-slice` and `clock-plan-top` write from the routed
databases. They name cells and nets of the r2 netlists and run with
`make signoff` from a checkout of 496ab50.

Open on the r2 layouts: flat timing. Hold at FF misses by up to 16.9 ps at
`hbm_cmd_ready` of every slice and by up to 3.9 ps at `l2_rsp_ready` of
slices 0, 1, 4 and 5. At `out_valid` and `cmd_accept` behind
`hbm_cmd_ready`, flat setup at SS plus flat hold at FF is -2.0 to 6.0 ps
(t16), and any delay cell costs about twice at SS what it gives at FF,
so padding at either level cannot close them; the 5% derates over the
whole insertion of both levels take about 45 ps at FF and 75 ps at SS
of that port's cycle (`doc/plan.rst` section 9.12). Four different
attempts have missed this window: the slice's clock plan (s24), its
input plans v1 and v2 (s25, s26), and the top's clock, trunk and
window plans on the slice views (t15, t16) and on flat figures (t17).
Setup at SS misses by up to 2.5 ps at 39 HBM read ports whose paths
now hold only SL cells; a smaller delay cell there needs another route
of the top. The link crossings (75.7 and 77.8 ps at SS against the
plan's 30) stay open. Also open: the slice's HBM output path through
the reset synchronizer's tree to the `hbm_cmd_valid` gate, `make
signoff` end to end from a clean checkout, and release 1.0, which
waits for flat timing; the release section below says what is signed
off.

Weaknesses found and not yet fixed:

- Fallback requests are served one at a time by the fallback engine, so
  a two-sector fallback READ holds the requests behind it for about 250
  cycles.
- The slice is about 2.7 times the planned size; the tracker's
  per-entry logic and the return buffer's slot metadata account for most
  of it.
- Zero-delay simulation cannot show the corruption of DR-16 itself; its
  test checks that the outputs change only at clock edges and that the
  map is consistent after resets at arbitrary times.
- No bench run resets a slice during a map clear (DR-30, whose fix is in
  the RTL, and DR-31), and `+test=cut_fallback` sweeps only a WRITE miss
  on a set already in the map (DR-32).
- The bench stops a merged run at its first error, so a later test of
  the same run is not seen on a mutant that an earlier one catches.
- A refused set keeps no record of a double-error loss, so once a
  refused WRITE or FILL has rewritten the faulted sector its later
  readers are not told (interface section 5.2).
- While L2 holds `l2_rsp_ready` low, the fallback engine waits for the
  transfer of a WRITE's VICTIM or POISON, and the fallback work of other
  entries waits with it.
- A run of two-sector WRITEs or FILLs is taken at two transfers in three
  cycles, since both transfers hold a queue slot until they are
  allocated together.
- A WRITE that owes no VICTIM but takes the entry of a READ whose last
  response still waits in R4 for L2 waits for that response too, since
  R4 reports its response by entry. The write is delayed, never
  blocked.
- No bench run takes CODEC_COUNT to saturation, and its corrected half
  stays below bit 15. The fallback engines decode about 0.87 words a
  cycle over the eight slices, so 65,535 words of one kind would take
  about 75,000 cycles, some 21 s of simulation, beside the 74 s that
  the twelve runs of the top take now (`runs/b03-codec-count.rst`).
- `+test=mbist_refused_fail` needs random power-up values
  (`+verilator+rand+reset+2`) for its first half; with zero
  initialization only its second half, after a failing run, shows the
  stale flags.

Fixed in revision r3, each with a bench run that failed before the fix:
a core reset could lose dirty data whose VICTIM or POISON was still on
its way to L2 (`+test=reset_victim`, `reset_poison`, `reset_convert`);
a double-error loss whose owner could not be learned was attached to the
requester's line, and a refused set answered POISON with tag 0 where the
other sector named the owner (`+test=poison_owner`); the request port
took two transfers in three cycles (`+test=request_rate`); and a refused
MBIST run showed the fail flags of power-up (`+test=mbist_refused_fail`).

CODEC_COUNT is read past bit 15 (`runs/b03-codec-count.rst`): the
top's first bench run ends with `codec_count`, in which every slice
reads four fallback sets whose every word holds two bit errors, 520
two-sector READs a slice and 33,280 uncorrectable words in all, and the
register is then compared with the model. With bit 15 of the count
dropped at line 129 of `rtl/dcs_config.sv` the run fails: 0x0200 is
read where 0x8200 is owed. The same run resets the block after `config`
has counted codec words, and the model clears the counts of
CODEC_COUNT and of SLICE_STATUS on `rst_n` (interface section 6).

Fixed in the pass before r3, each with a bench run that failed before the fix: a
core reset while the controller held `hbm_cmd_ready` low could drop a
write whose DONE had gone out, or leave a fallback WRITE's new tag over
the old data (`+test=held_write`, `+test=cut_fallback`; `doc/interface.rst`
sections 5.2 and 8.1); two MAP_CLEAR writes close together, with or
without an MBIST start, hung the slice and MBIST until the next reset
(`+test=mbist_clear`; sections 6 and 7.2); the reset sweeps M-3 to M-5
of `doc/models.rst` are bench runs.

## Release

Release 1.0 is not made. At this commit the r3 pair ends SIGNOFF PASS
at both levels in whole `signoff run`s made before the bench run
`codec_count` was added (s31): the slice r3b_esh (dcs_slice) and the top
r3w_c2 on it (dcs); RESET-X fails on its netlists, and its hand-off has
not been written. The hand-off h03 is of the pair at 496ab50, which
carries the four defects that r3 mends and must not be released. On the
RTL at 496ab50, before r3, both levels were signed off, each by a whole
`signoff run` ending SIGNOFF PASS: the slice f4_swp (s26) and the top
f7_swp on it (t17). That pair carries the four defects of DR-45 to
DR-48. Reset-X, scan shift through all 64 chains and
MBIST with all 48 planted faults named pass on their routed netlists,
and the hand-off of this pair (h03, `runs/h03-handoff-f7.rst`) was
written at 552725c. The block as a whole is not signed off: flat timing
misses hold at FF and setup at SS as the table says, and
`signoff run --release`, whose bars allow nothing open, was not run.
`make signoff` has not run end to end from a clean checkout, so the
figures here come from the runs named in the table, on layouts made by
the flow at 63cc099 (the slice) and 4f7ecb9 (the top).

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | ports, registers, transfer rules and resets |
| `doc/plan.rst` | the specification with floorplan, clocking and derived budgets |
| `doc/microarchitecture.rst` | unit partition and internal interfaces |
| `doc/design_review.rst` | review findings DR-1 to DR-48 and their covers |
| `doc/integration.rst` | clock, port windows, resets, scan, MBIST, power, the hand-off views and timing reports for chip integration |
| `doc/models.rst` | the Murphi models of the messages and the pipeline |
| `runs/` | the run table `runs/runs.csv` and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout, all as installed,
and Debian's `rumur` for `make model`, which runs outside CI.

## Test command

    make ci

`.ci/run` calls it. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the slice flow
through global placement with its checks for unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies, the
floorplan and chain checks with their spoiled cases, and `signoff run
--early` at both levels.

## Make targets

| Target | Result |
|---|---|
| `make synth-slice`, `place-slice`, `cts-slice`, `route-slice`, `final-slice` | the slice at each stage, to GDS |
| `make views-slice` | the slice's abstract LEF and one Liberty view a corner, each in a session of its own |
| `make eco-slice`, `views-eco-slice` | the scripted ECO on the routed slice (variant `SLICE_ECO_VARIANT`, by default `<variant>_eco`) to GDS, and its views; with `SLICE_ECO_PLAN` a plan file, with `SLICE_SWAP_PLAN` flavour swaps that keep every wire (`flow/common/swap.tcl`) |
| `make synth-top`, `place-top`, `cts-top`, `route-top`, `final-top` | the top at each stage, to GDS |
| `make window-top`, `eco-top` | the slice input pins and link stage D pins of the routed top timed one corner a session and the ECO's plan from them, then the scripted ECO on the routed top (variant `TOP_ECO_VARIANT`) to GDS; `TOP_TRUNK_PLAN` names trunk swaps that both apply first (`flow/dcs/trunk_plan.txt`), `TOP_WINDOW_FLAT` flat timing's pin tables whose figures the plan meets, and `TOP_SWAP_PLAN` flavour swaps in place of a repair and route (`flow/dcs/swap_plan.txt`) |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, abstract LEF, Liberty for each corner, netlist, SPEF, the flow's SDC and one SDC a mode, pin orders and chain descriptions, timing reports, with a manifest and their SHA-256 sums (`doc/integration.rst` section 8) |
| `make pin-orders`, `scan-chains`, `mode-sdc` | the parts of the hand-off written from the routed databases and final netlists |
| `make timing-reports`, `flat-reports`, `timing-reports-cases` | per mode and corner the timing summary, worst path of each path group and port paths of each level from its sign-off run folder, and of the flat block; the spoiled inputs that must fail (`doc/integration.rst` section 10) |
| `make scan-shift`, `scan-shift-cases` | the scan shift simulation through all 64 chains against the chain descriptions, and its spoiled description that must fail |
| `make signoff` | both levels from the RTL to GDS as far as the r3 chain goes (`scripts/signoff.sh`: the slice, its flavour swaps, the top on it), the sign-off command on each and the own checks; it has not run end to end, and the rounds that signed off the pair of 496ab50 run from a checkout of that commit |
| `make analysis`, `make check-chains`, `make check-floorplan` | the own checks |
| `make model` | both Murphi models (outside CI) |
| `make ci` | the CI steps above |

In a checkout laid anew beside a build folder kept from before,
`scripts/commit_dates.sh` dates each committed file by the last commit
that changed it, so that make redoes a stage only when one of its inputs
changed after the stage was built.
