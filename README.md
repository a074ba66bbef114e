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

![The top dcs, routed variant f7_eco on the signed-off slice f4_eco: slice outlines, their macros, the top's cells and the clock trunk](runs/pictures/dcs_top.png)

The RTL was frozen at 0165d1d and revised once since, for the slice's
setup paths named by the s20 sign-off report and for the functional
misses that bench runs and design review found (findings DR-18 to DR-32
in `doc/design_review.rst`).

The figures below come from the runs named in the last column, recorded
in `runs/runs.csv` with their commits. Both levels are signed off by whole `signoff run`s: `dcs_slice` (s23) and `dcs` (t14). The block is not released: flat timing of both levels and the block skew miss.
The slice f4 (s22) was repaired by the scripted ECO on sign-off's
extraction and routed again as f4_eco (s23): its whole `signoff run`
reads setup +3.0 ps at SS, hold +6.0 ps at FF and slew within the limit
at every corner, so the two misses of s22 are closed, and the run ends
SIGNOFF PASS (28 checks pass, DRC, LVS, equivalence, the RTL comparison, gatesim,
mutants and coverage among them). The slice is signed off.
The top f7 was repaired by the scripted ECO with a plan for the slices'
input pins written one corner a session (t14): 4,847 of the flow's hold
buffers came off the HBM and L2 inputs and 27 cells were added or
swapped at the narrowest windows, and the top was routed again as
f7_eco. On sign-off's extraction it reads setup +0.2 ps at SS and hold
+0.1 ps at FF, both at `hbm_cmd_ready`, whose window is 15 to 17 ps wide
(`doc/plan.rst` sections 9.6 and 9.7). Its whole `signoff run -D
variant=f7_eco -D slice_variant=f4_eco` ends **SIGNOFF PASS dcs** with
29 checks passed (DRC, LVS, routing, slack in every mode at every
corner, electrical, clocks, exceptions, equivalence, the RTL
comparison, bench, gatesim, coverage, mutants, IR and levels among
them): the top is signed off on the signed-off slice.
Flat timing of both levels and the block skew still miss on the
signed-off pair (below). A third attempt at the skew, with clock plans
written from each level's measured arrivals and applied by the ECO
(`doc/plan.rst` section 9.8), brought the block's clock spread to
99.7 ps at SS and 70.2 ps at FF in flat timing (t15 on the slice of
s24, func mode), within the 100 ps limit. Neither of those databases is
signed off yet. The slice's next round (s25, f4_fix) repaired the slew
and widened the `hbm_cmd_ready` window by 9.4 ps, but its full reroute
left one hold path at -2.4 ps, and the top's window plan on its views
still leaves all eight `hbm_cmd_ready` pins and four slices' L2 valid
pins short of setup (`doc/plan.rst` section 9.9).
`signoff/pending` lists every known miss. The slice's sign-off figures
come from s23 at commit 28f0038, the top's from t14 (layout and
readings at 9fcc6e3), and the hand-off's reports from h02 at b53ecfd.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, slice | 943 ps | +3.0 ps at sign-off in func and mbist (`u_request` slot_collide[1]), +75.6 ps at TT; shift and capture met at 10 ns (s22: -11.7 ps on 3 endpoints) | s23 | met |
| Hold at FF, slice | no violation | +6.0 ps at sign-off at FF, +19.6 ps at SS, every mode | s23 | met |
| Slew, slice | 320 ps | 318.4 ps at FF, worst pin; every corner within the limit (s22: 26 pins, 335.5 ps) | s23 | met |
| Core clock at SS, top | 943 ps | whole sign-off run of f7_eco on f4_eco: setup +0.2 ps at SS and hold +0.1 ps at FF (both at `hbm_cmd_ready`, whose window is 15 to 17 ps), slack passes 84 of 84 items over four modes and three corners; HBM read inputs +22.1 ps at SS and +6.6 ps at FF (t13: -32.9 ps setup, -13.4 ps hold) | t14 | met |
| Hit latency | 5 cycles from HBM port to L2 port | exact 5 cycles asserted on every normal beat, and after a stall once the queue has drained | b01, DR-17 | met in RTL simulation |
| Sustained read rate | at least 900 beats per 1,000 cycles | 976 (lowest slice, workload run) | b01 | met in RTL simulation |
| Slice utilization | 53% | 53.2% after placement, as the outline was sized (s20 and s22); the routed figure is reported beside it by `make utilization-channels` (58.1% in s20) | s22 | met |
| Slice size | about 25,000 instances planned | 68,089 cells after placement, 79,579 placed on the routed slice | s20 | over plan |
| Top's own logic | 28,000 cells (limit) | 25,997 cells at synthesis | t04 | met |
| SLVT share | at most 32% of cells | 9.9% slice, 11.0% top, 9.9% block on the routed databases | t11 | met |
| Channels between slices | at most 10 um | 5.184 um | plan 7.1 | met by construction |
| Routing layers | slices M1 to M6, top to M7, M8 and M9 power | both levels routed with no violation; DRC, LVS and routing pass in the whole sign-off runs of the slice (s23) and the top (t14; the top rerouted from its guides in eight passes) | s23, t14 | met |
| Scan | 64 placement-ordered chains within 2%, lockup latches | chains of 1,773 to 1,774 flops with 128 lockup latches, traced through the routed netlists of the top f7_eco and the signed-off slice f4_eco; SCAN-SHIFT PASS through all 64 (`make scan-shift`) | t14 | met |
| MBIST through the TAP | March C- on 48 macros, failing macro named | clean run, then a planted fault in each of the 48 macros, each named through the TAP (48 of 48), on the routed netlists of the top f7_eco and the signed-off slice f4_eco (`make mbist-netlist`) | t14 | met |
| Skew | 100 ps block, 30 ps at the link crossings | signed-off pair f7_eco on f4_eco, flat timing in func: 149.3 ps at SS and 121.6 ps at FF (t13: 147.1 and 120.7, t11: 186.6 and 151.9), link crossings 77.2 ps (SS) and 67.1 ps along the link chain. Clock plans at both levels (f7_clk on f4_clk, not signed off): 99.7 ps at SS and 70.2 ps at FF, the slice's own spread 73.6 ps (was 112.2), link crossings 72.4 and 75.4 ps at SS; `tck` 14.2 ps | t14, t15, s24 | block met on unsigned databases; link crossings missed |
| Flat timing | every mode at SS and FF | f7_eco with f4_eco, all four modes at SS, TT and FF: func and mbist setup -36.0 ps at SS on 873 endpoints (t13: -63.3), met at TT (+52.1) and FF; hold -2.3 ps at FF on 6 endpoints in every mode (t13: -18.5), both at `hbm_cmd_ready`, whose window at the flat reference is negative; shift and capture setup met at 10 ns | t14, h02 | open |
| Static IR drop | 2.0% top, 0.4% slice, 2.4% summed, at workload power | slice 0.393% on VDD and 0.391% on VSS at the register file; top 1.83% on VDD and 1.94% on VSS at the 960 bump points; summed 2.22% and 2.33% (`make ir-sum`) | s20, t11 | met |
| Static IR drop per mode | same shares, each mode at its own activity | summed worst drop VDD/VSS: func 1.968/2.061%, mbist 1.173/1.226%, shift and capture 0.319/0.336% (`make ir-modes`, estimates) | r12 | met |
| Bench, coverage, mutants | signoff bars | bench 12 of 12 runs on the revised RTL, among them `mbist_clear`, `held_write` and `cut_fallback`, which failed before the fixes; coverage passes; mutants 30 of 30 and 19 of 20 in control logic | CI | met |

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

Closed in this pass: the hand-off of the signed-off pair (h02). `make
handoff` on f4_eco and f7_eco wrote GDS, LEF, Liberty per corner,
netlists, SPEF per corner, the SDC of every mode, pin orders, chain
descriptions and timing reports of each level and of the flat block in
all four modes at SS, TT and FF, with a manifest and SHA-256 sums; one
flat session killed for memory and the final collection were run again
by hand (`runs/h02-handoff-f7.rst`). The ECO now reads the SDC after
sign-off's parasitics, which moves its port reference to sign-off's.

Closed in the pass before: the top's timing at the slices' input pins. The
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

Closed in the previous pass: the slice's setup and slew at sign-off, by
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

Open: flat timing, where `hbm_cmd_ready` misses setup at SS
by 36.0 ps and hold at FF by 2.3 ps at the flat reference (the mean of
all registers of both levels, which sits about 30 ps after the top's
own at SS by t14's figures); the window there is negative, since the
slice's own paths from that pin take most of the port's window and the
derates the rest, and closing it needs the slice's
`hbm_cmd_ready` paths or its clock changed in a new slice build. The
block skew of 100 ps is missed on the signed-off pair (149.3 ps). The
third attempt, clock plans at both levels (s24, t15), meets it at
99.7 ps at SS and 70.2 ps at FF on f7_clk with f4_clk; to sign that
pair off, the top's port windows must close at the moved reference.
The slice round s25 (f4_fix) repaired the slew and moved the three
narrow inputs' windows with an ECO plan, but the top's window plan on
its views still leaves all eight `hbm_cmd_ready` pins 1.1 to 21.1 ps
and four slices' L2 valid pins 3.7 to 13.5 ps short of setup, with hold
to spare. A second plan shortens the chain behind `hbm_cmd_ready` instead
(window 64.9 ps in the ECO session against 41.1 ps, setup +54.8 ps);
its database f4_win was still routing when this version landed. The
trunk's early half also needs a delay stage for the 12 to 14 ps by which
slices 2, 3, 6 and 7 lead (`doc/plan.rst` section 9.9). The link crossings (72.4 and 75.4 ps
against 30) stay open. Also open: the slice's HBM
output path through the reset synchronizer's tree to the
`hbm_cmd_valid` gate, and release 1.0, which waits for flat timing and skew. The
trunk script now stops when the slices' taps would get unequal arms
(DR-44, `make check-floorplan`).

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

Fixed in this pass, each with a bench run that failed before the fix: a
core reset while the controller held `hbm_cmd_ready` low could drop a
write whose DONE had gone out, or leave a fallback WRITE's new tag over
the old data (`+test=held_write`, `+test=cut_fallback`; `doc/interface.rst`
sections 5.2 and 8.1); two MAP_CLEAR writes close together, with or
without an MBIST start, hung the slice and MBIST until the next reset
(`+test=mbist_clear`; sections 6 and 7.2); the reset sweeps M-3 to M-5
of `doc/models.rst` are bench runs.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | ports, registers, transfer rules and resets |
| `doc/plan.rst` | the specification with floorplan, clocking and derived budgets |
| `doc/microarchitecture.rst` | unit partition and internal interfaces |
| `doc/design_review.rst` | review findings DR-1 to DR-44 and their covers |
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
| `make eco-slice`, `views-eco-slice` | the scripted ECO on the routed slice (variant `<variant>_eco`) to GDS, and its views |
| `make synth-top`, `place-top`, `cts-top`, `route-top`, `final-top` | the top at each stage, to GDS |
| `make window-top`, `eco-top` | the slice input pins of the routed top timed one corner a session and the ECO's plan from them, then the scripted ECO on the routed top (variant `<variant>_eco`) to GDS |
| `make handoff` | the hand-off views of both levels in `build/handoff`: GDS, abstract LEF, Liberty for each corner, netlist, SPEF, the flow's SDC and one SDC a mode, pin orders and chain descriptions, timing reports, with a manifest and their SHA-256 sums (`doc/integration.rst` section 8) |
| `make pin-orders`, `scan-chains`, `mode-sdc` | the parts of the hand-off written from the routed databases and final netlists |
| `make timing-reports`, `flat-reports`, `timing-reports-cases` | per mode and corner the timing summary, worst path of each path group and port paths of each level from its sign-off run folder, and of the flat block; the spoiled inputs that must fail (`doc/integration.rst` section 10) |
| `make scan-shift`, `scan-shift-cases` | the scan shift simulation through all 64 chains against the chain descriptions, and its spoiled description that must fail |
| `make signoff` | both levels from the RTL to GDS with the ECO round that each signed-off database had (`scripts/signoff.sh`), the sign-off command on each and the own checks; the ECO steps were added in s25 and have not yet run end to end from a clean checkout |
| `make analysis`, `make check-chains`, `make check-floorplan` | the own checks |
| `make model` | both Murphi models (outside CI) |
| `make ci` | the CI steps above |
