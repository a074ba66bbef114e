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

![Placed dcs top with its eight slice views](runs/pictures/dcs_place.png)

The figures below come from the runs named in the last column, recorded
in `runs/runs.csv` with their commits (7a61fed for the slice layout,
db7bcb9 for the top layout, 5d9ca88 for the bench). The design is **not signed off**: no
level has been routed yet, so the whole `signoff run` has not been made,
and only the checks listed here have run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at SS, placed slice | 943 ps, setup slack at least -47 ps at placement | +3.5 ps worst setup slack, ideal clocks | s12 | met at placement |
| Hold at FF | no violation | -4.2 ps, no clock tree yet | s12 | open |
| Hit latency | 5 cycles from HBM port to L2 port | exact 5 cycles asserted on every normal beat the bench applies it to | b01 | met in RTL simulation |
| Sustained read rate | at least 900 beats per 1,000 cycles | 976 (lowest slice, workload run) | b01 | met in RTL simulation |
| Slice utilization | 53% | 53.6% | s12 | met |
| Slice size | about 25,000 instances planned | 55,760 cells after placement | s12 | over plan; 48 tracker lines miss the rate goal |
| Top's own logic | 28,000 cells (limit) | 25,997 cells | t04 | met |
| Top placed with eight slice views, SS | no negative setup slack | top's own paths +277.8 ps; rst_n assertion through the slice views -574.2 ps | t05 | open |
| SLVT share | at most 32% of cells | 10.1% slice, 12.8% top after placement | s12, t05 | met |
| Channels between slices | at most 10 um | 5.184 um | plan 7.1 | met by construction |
| Routing layers | slices M1 to M6, top to M7, M8 and M9 power | set in the flows; pins on M3 and M5 | s12 | met at placement |
| Scan | 64 placement-ordered chains, lockup latches | 12,621 scan flip-flops a slice, chains not stitched | s12 | open |
| MBIST through the TAP | March C- on 48 macros, failing macro named | passes on RTL; a faulty slice's six macros are named | b01 | routed netlist open |
| Skew | 100 ps block, 30 ps at the link crossings | no clock tree built | | open |
| Static IR drop | 2.0% top, 0.4% slice at workload power | not run | | open |
| Bench, coverage, mutants | signoff bars | slice PASS (27 of 30, 18 of 20); top bench PASS, mutants 24 of 30 | b01, CI | top mutants open |


## Closed and open

Closed in this version: the specification and plan, both Murphi models
(`make model`), the RTL of every unit at full size, the top-level bench
with its reference model, constraints for the four modes at both
levels, the slice synthesized and placed on its designed floorplan, the
top synthesized, and CI (`make ci`) with the function checks, the slice
flow through global placement, `signoff run --early` at both levels and
the floorplan check.

Open, in the order of the next pass: clock trees at both levels, hold
repair, scan stitching with lockup latches, routing, GDS and the whole
`signoff run` in every mode; the rst_n assertion bound through the slice views
(t05); static IR drop; the top's mutant score (`signoff/pending`); the
slice's five surviving mutants, listed in `runs/b01-bench.rst`. The RTL
is not frozen.

Weaknesses found and not yet fixed:

- A core reset while the HBM controller holds `hbm_cmd_ready` low can
  drop a write whose DONE or map update has already gone out
  (`doc/interface.rst` section 8.1).
- The MBIST refusal is judged when the start arrives, so a fallback set
  entered by a request still in flight is cleared by the run
  (`doc/interface.rst` section 7.2).
- Fallback requests are served one at a time by the fallback engine, so
  a two-sector fallback READ holds the requests behind it for about 250
  cycles.
- The slice is about twice the planned size; the tracker's per-entry
  logic and the return buffer's slot metadata account for most of it.
- The reset sweeps M-3, M-4 and M-5 of `doc/models.rst` are not yet
  bench runs.

## Documents

| Document | Content |
|---|---|
| `doc/interface.rst` | ports, registers, transfer rules and resets |
| `doc/plan.rst` | the specification with floorplan, clocking and derived budgets |
| `doc/microarchitecture.rst` | unit partition and internal interfaces |
| `doc/design_review.rst` | review findings DR-1 to DR-12 and their covers |
| `doc/models.rst` | the Murphi models of the messages and the pipeline |
| `runs/` | the run table `runs/runs.csv` and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts with
the ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout, all as installed, and Debian's
`rumur` for `make model`, which runs outside CI.

## Test command

    make ci

`.ci/run` calls it. It runs `signoff run --only lock,design,bench,mutants`
at both levels, the slice flow through global placement with its checks
for unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, `signoff run --early` at both levels, and the
floorplan check.

## Make targets

| Target | Result |
|---|---|
| `make synth-slice` | synthesized slice netlist |
| `make place-slice` | placed slice database |
| `make timing-slice` | placed slice timing in every mode |
| `make synth-top`, `make place-top` | top netlist and placed top with eight slice abstracts |
| `make model` | both Murphi models (outside CI) |
| `make ci` | the CI steps above |
