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

![The top of revision r3, routed variant r3w on the swapped slice r3b_swp: slice outlines, their macros, the top's cells and the clock trunk](runs/pictures/dcs_top_r3.png)

The picture is drawn by `flow/common/top_shapes.py` and
`flow/common/top_picture.py` from the routed databases of t18 and s28,
with the commands of `make runs/pictures/dcs_top.png TOP_VARIANT=r3w
DCS_SLICE_VIEWS=<results>/r3b_swp`, written under another name. The
top of the pair r3w_c2 has the same placement, with its ECO cells and
straps added.

The RTL was frozen at 0165d1d and revised twice since. Revision r2 took
the slice's setup paths named by the s20 sign-off report and the
functional misses that bench runs and design review found (DR-18 to
DR-32 in `doc/design_review.rst`). Revision r3, the RTL of this commit,
mends four defects that legal inputs at the ports showed on the laid-out
design (DR-45 to DR-48, `runs/b02-bench-r3.rst`): a write no longer
destroys a dirty or poisoned sector before its VICTIM or POISON has
reached L2, so a core reset cannot lose it; a double-error loss is
reported to its own line's readers, or to every reader of the sector
when no owner can be learned; the request port takes one transfer per
cycle; and a refused MBIST run shows no fail flags.

**No layout of revision r3 is ready for release at this commit.** The
r3 pair, slice r3b_esh and top r3w_c2 on it, ends SIGNOFF PASS at both
levels (s31, in whole `signoff run`s made before the bench run
`codec_count` was added), but the four-state reset simulation fails on
its netlists (RESET-X: three bits of the return buffer's `queued`
count, whose reset gates are not in that slice's layout), and flat
timing misses the block skew (137.4 ps at SS against 100), setup
(-25.7 ps at SS) and hold (-22.0 ps at FF). The pair that replaces it
is under way (s33, `runs/s33-eco-base-ck.rst`): the slice rebuilt from
the committed files (`base`) took one ECO (`base_ck`) with the flavour
swaps of r3b_esh, the three reset gates and the slice's clock plan, and
was routed again from its guides, clean; its sign-off run and the top
on it are not finished. The hand-off views written so far (h03) are of
the RTL at 496ab50, which carries the four defects that r3 mends, and
must not be released.

The figures below are of revision r3 and come from the runs named in
the last column, recorded in `runs/runs.csv` and `runs/signoff.csv`
with their commits. The slice is the signed-off r3b_esh and the top
r3w_c2 on it (s31) unless a row names the slice base_ck (s33).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, slice | 943 ps | r3b_esh, whole sign-off run: setup +3.3 ps at SS (`l2_rsp_ready` to an R4 gate enable), output setup +5.9 ps, slack 72 of 72 items over four modes and three corners; shift and capture met by over 3 ns | s30, s31 | met on r3b_esh |
| Hold at FF, slice | no violation | +3.9 ps at FF (`u_tracker/entry_owed[67]` to a request slot's scan input) | s30, s31 | met on r3b_esh |
| Slew, slice | 320 ps | electrical 25 of 25 items at every corner; clock slew 54.8 ps | s30, s31 | met on r3b_esh |
| Core clock at SS, top | 943 ps | r3w_c2 on r3b_esh, whole sign-off run: setup +7.0 ps at SS (`l27_rsp_ready` of slice 7), hold +5.1 ps at FF (slice 6 to its link stage), slack 84 of 84 items over four modes and three corners, electrical 25 of 25 | s31 | met on r3w_c2; the top on base_ck not yet signed off |
| Hit latency | 5 cycles from HBM port to L2 port | exact 5 cycles asserted on every normal beat (2,600 of 2,600 in the workload run), and after a stall once the queue has drained | b02, DR-17 | met in RTL simulation |
| Sustained read rate | at least 900 beats per 1,000 cycles | 984 (lowest slice, workload run); 16 single-sector READs taken in 16 cycles | b02 | met in RTL simulation |
| Slice utilization | 53% | 54.1% after placement in the outline sized for 53% (s27); within the floorplan check's 50% to 58% | s27 | met |
| Slice size | about 25,000 instances planned | 69,946 cells at synthesis, 69,978 after placement | s27 | over plan |
| Top's own logic | 28,000 cells (limit) | 25,720 cells at synthesis | t18 | met |
| SLVT share | at most 32% of cells | 9.1% slice, 12.8% top, 9.4% block on the routed databases (`make vt-share`) | s31 | met |
| Channels between slices | at most 10 um | 5.184 um | plan 7.1 | met by construction |
| Routing layers | slices M1 to M6, top to M7, M8 and M9 power | both levels routed with no violation; DRC, LVS and routing pass in the whole sign-off runs | s31 | met |
| Scan | 64 placement-ordered chains within 2%, lockup latches | 64 chains of 1,814 to 1,815 flops with 128 lockup latches, traced through the routed netlists; SCAN-SHIFT PASS through all 64 (`make scan-shift`) on r3w_cw and r3b_esx, whose flops are those of r3w_c2 and r3b_esh | s30, s31 | met on the r3 netlists of s30 |
| MBIST through the TAP | March C- on 48 macros, failing macro named | a clean run, then a planted fault in each of the 48 macros, each named through the TAP (48 of 48), on the routed netlists of r3w_cw and r3b_esx (`make mbist-netlist`) | s30 | met on the r3 netlists of s30 |
| Reset | no control output unknown after reset in a four-state simulation | RESET-X FAIL on r3w_c2 and r3b_esh: `l2_rsp_valid` unknown on every slice from six cycles after the release of `rst_n`, from three bits of `u_return_buffer/queued` whose reset gates are not in that layout; RESET-X PASS with the gates put into the netlist as text | s31 | missed on r3b_esh; the gates are in base_ck's layout, not yet simulated |
| Skew | 100 ps block, 30 ps at the link crossings | flat timing of r3w_c2 on r3b_esh, func: block 137.4 ps at SS and 103.4 ps at FF; link crossings 77.3 and 61.9 ps at SS, 48.0 and 50.1 ps at FF; the slice alone spreads its registers over 87.4 ps at SS; base_ck, with the slice clock plan, spans 288.4 ps to at most 357.1 ps at SS (mean 332.1 ps) in a timing session (s33) | s31 | missed |
| Flat timing | every mode at SS and FF | r3w_c2 with r3b_esh, func only: setup -25.7 ps at SS (+111.9 ps at FF), hold -10.9 ps at SS and -22.0 ps at FF; mbist, shift and capture not timed flat on r3 | s31 | missed |
| Static IR drop | 2.0% top, 0.4% slice, 2.4% summed, at workload power | top 1.66% on VDD and 1.74% on VSS; slice 0.393% and 0.392%; summed 2.05% and 2.13% (`make ir-sum`) | s31 | met |
| Static IR drop per mode | same shares, each mode at its own activity | summed worst drop VDD/VSS on the layouts before r3: func 1.968/2.061%, mbist 1.173/1.226%, shift and capture 0.319/0.336% (`make ir-modes`, estimates) | r12 | not run on r3 |
| Bench, coverage, mutants | signoff bars | bench 12 runs at each level, with `reset_victim`, `reset_poison`, `reset_convert`, `poison_owner`, `request_rate` and `mbist_refused_fail`, which fail on the RTL before r3, and `codec_count`, which reads CODEC_COUNT's uncorrectable half past bit 15; coverage passes; mutants pass their bars, 30 of 30 and 19 of 20 at the slice (91 survives: it changes only the order of a two-sector write's commands, which no rule fixes) and 27 of 30 and 17 of 20 at the top (16, 23, 25, 95, 102 and 104 survive, of which 16, 95, 102 and 104 are argued equivalent; `runs/b02-bench-r3.rst`, `runs/b03-codec-count.rst`) | b03, CI | met; survivors open |

### Revision r3 layout

Each row names its run; the records in `runs/` hold the steps and the
variants between them.

| Item | Measured | Run | State |
|---|---|---|---|
| Slice r3b_esh | r3b (69,946 cells at synthesis, routed clean after nine passes), its ECO r3b_ec2 with the 37 flavour swaps of `flow/dcs_slice/swap_plan_r3.txt` and a scan enable buffer, routed again from the guides, then 43 flavour swaps with every wire kept (`swap_plan_r3e.txt`, `swap_plan_r3w.txt`, `swap_plan_r3h.txt`); whole run: 28 checks pass; setup +3.3 ps at SS, hold +3.9 ps at FF, port skew 44.0 ps, clock skew 87.4 ps, 71.94 mW; the reset gates of `flow/dcs_slice/reset_plan_r3.txt` are not in its layout (their incremental route did not converge) | s27 to s31 | SIGNOFF PASS |
| Top r3w_c2 on r3b_esh | r3w (25,720 cells at synthesis, cluster fence 90 um, routed clean after eight passes), its clock plan (39 BUFx12 stages) and window plan in one ECO routed again from the guides (r3w_cw), then one BUFx12 ahead of the clock pins of slices 0 to 3, two swaps at `hbm_cmd_ready`, a slew buffer and M7 supply straps over the slices (`flow/dcs/eco_plan_r3.txt`, `flow/dcs/straps.tcl`); whole run: 29 checks pass; setup +7.0 ps at SS, hold +5.1 ps at FF, static drop 1.74% on VSS | t18 to s31 | SIGNOFF PASS |
| Own checks on r3w_c2 and r3b_esh | chains 64 of 1,814 to 1,815 flops, pass; RESET-X FAIL (three `queued` bits), RESET-X PASS with the reset gates as text; `make ir-sum` 2.05% and 2.13%, pass; `make vt-share` pass; scan shift (64 of 64) and MBIST (48 of 48) pass on r3w_cw and r3b_esx (s30), whose flops and macros are the same | s30, s31 | RESET-X fails |
| Flat timing, r3w_c2 on r3b_esh | func only: setup -25.7 ps at SS, hold -10.9 ps at SS and -22.0 ps at FF, block skew 137.4 ps at SS and 103.4 ps at FF, link crossings 77.3 ps at SS | s31 | missed |
| Slice base | r3 rebuilt from the committed files: 69,946 cells at synthesis, 5,914 and 504 hold buffers, routed clean after nine passes (29,471 to 0 violations), each figure read equal to r3b's | s32, s33 | done |
| Slice clock plan on base | 13,653 clock pins timed at SS on sign-off's extraction, mean 331.4 ps; one BUFx12 on each of 17 early gated branches (request slot splits, tracker c0 and c1, ten tracker entry gates) | s33 | done |
| Slice ECO base_ck | in one round: the 74 swaps of r3b_esh's plans, the scan enable buffer, the three reset gates and the clock plan; the flow's repair then added 6 slew and 51 hold buffers (156 cells new or resized, 329 nets); every net routed again from the guides: clean after eight passes (29,426 4,027 2,878 61 10 8 8 0) in 4 h 44 min on fourteen threads, 34.4 GB; the three reset gates drive the D pins of the `queued` bits in its netlist; mean clock latency 332.1 ps at SS, six branches 288.4 to 295.6 ps, none later than the mean by 25 ps | s33 | routed |
| Slice sign-off, base_ck | whole run, not ended at this commit: LVS, equivalence, parasitics, corners and crossings pass; slack fails on 2 of 72 items (setup -3.5 ps at SS in func and mbist, `l2_req_valid` to the ENA of request slot 2's split13 gate, 2 endpoints) and electrical on 4 of 25 (slew 332.7 ps at FF on 19 pins of `u_tracker`, limit 320) | s33 | fails; swaps to follow |
| Top on the base views | synthesis, placement and tree as r3w (10,288 hold buffers at the tree); global route equal to t18's (no overflow, 26.64%, 752 hold buffers); detailed route on ten threads started after the slice's route | s32, s33 | routing at this commit |

## Closed and open

Closed: the specification and plan, both Murphi models (`make model`),
the RTL of every unit at full size (revision r3, with a bench run for
each of DR-45 to DR-48 and the interface specification's revised rules),
the top-level bench with its reference model, constraints for the four
modes at both levels, scan stitching with lockup latches, the clock
trees and clock plans of both levels, the stage targets to GDS, the ECO
stages (repair, flavour swaps, clock and window plans, supply straps),
the hand-off views (`make handoff`), the project's own checks (chains,
floorplan, flat timing, Vt share, utilization and channels, IR sum,
four-state reset, scan shift, MBIST on the netlist), and CI (`make ci`)
with the function checks and coverage, the slice flow through global
placement with its constraint, chain and floorplan gates, and `signoff
run --early` at both levels.

Open, in the order of the work:

- The pair that replaces r3b_esh and r3w_c2. The slice base_ck: its sign-off run fails on setup (-3.5 ps at SS, two endpoints) and on slew at FF (332.7 ps on 19 tracker pins); swaps for those, and for the six early clock branches if its clock spread needs them, then its whole run again. The top on
  it: its clock plan (with the new slice's mean latency), window plan
  and ECO, then its sign-off run with the bench as it stands, flat
  timing in func, mbist, shift and capture at SS and FF, the four-state
  reset simulation, scan shift through all 64 chains and MBIST of all 48
  macros on the routed netlists, and the hand-off of the pair.
- Flat timing of r3 (s31, func only): setup -25.7 ps at SS, hold
  -22.0 ps at FF, block skew 137.4 ps at SS against 100. On the layouts
  before r3, the same pin windows (`hbm_cmd_ready` and four
  `l2_rsp_ready` pins) were shorter than any delay cell can serve, and
  four different attempts missed them (`signoff/pending`, `doc/plan.rst`
  section 9.12).
- The link crossings' 30 ps: 77.3 ps at SS on r3 (s31), 75.7 and
  77.8 ps on the pair before r3 (t17).
- Gatesim has not run on the bench as it stands: the sign-off runs of
  s31 were made before the top's first bench run gained `codec_count`.
- `make signoff` (`scripts/signoff.sh`) runs the chain of the pair
  r3b_esh and r3w_c2 (the slice to GDS, its ECO and three rounds of
  swaps, the top to GDS on it, its clock plan and window round, both
  ECOs of s31, the sign-off command and the own checks); it has not run
  end to end. The new pair's steps are written in
  `runs/s33-eco-base-ck.rst`, and the script is rewritten once the top
  on base_ck is signed off.

Plans that the new pair does not take stay in the tree, outside the
build and CI: `flow/dcs_slice/swap_plan_r3e.txt` (swaps on the r3b_ec2
repair) and `window_plan_r3.txt` (delay cells set aside for the hold
swaps), and `flow/dcs/eco_plan_r3.txt` (the second ECO of r3w_cw).
They run with `make signoff` at this commit. The ECO rounds that signed
off the pair of 496ab50 (`flow/dcs_slice/port_plan.txt` and
`swap_plan.txt`, `flow/dcs/trunk_plan.txt` and `swap_plan.txt`) name
cells and nets of the r2 netlists and run with `make signoff` from a
checkout of 496ab50.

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

Release 1.0 is not made, and no hand-off of revision r3 is written.
The r3 pair r3b_esh and r3w_c2 ends SIGNOFF PASS at both levels (s31,
whole `signoff run`s made before the bench run `codec_count` was
added), but it is not for release: RESET-X fails on its netlists and
flat timing misses the block skew, setup and hold. The
hand-off h03 (`runs/h03-handoff-f7.rst`) is of the pair at 496ab50
(slice f4_swp, top f7_swp), which carries the four defects that r3
mends and must not be released. `signoff run --release`, whose bars
allow nothing open, was not run.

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
