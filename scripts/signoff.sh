#!/bin/bash
# ----------------------------------------------------------------------
# signoff.sh
# Rebuilds both levels and runs every sign-off check
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff-run
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result
cores=${SIGNOFF_CORES:-8}
results=build/dcs_slice/results/asap7/dcs_slice
# The signed-off pair, each level after its rounds of scripted ECO (s26
# and t17 made them as f4_swp and f7_swp)
slice_variant=base_swp
top_variant=base_swp
slice=$results/$slice_variant
top=build/dcs/results/asap7/dcs/$top_variant
views=$PWD/$results
tops=$PWD/build/dcs/results/asap7/dcs

# One step: its log, its time and its verdict in a result file
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "signoff: start $name"
    if "$@" >"$log_dir/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" >"$log_dir/$name.result"
        echo "signoff: pass  $name ($((SECONDS - start)) s)"
    else
        echo "fail $((SECONDS - start))" >"$log_dir/$name.result"
        echo "signoff: FAIL  $name ($((SECONDS - start)) s)"
        tail -n 20 "$log_dir/$name.log"
        return 1
    fi
}

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# Each level to GDS, then its ECO rounds on sign-off's extraction of the
# round before (doc/plan.rst sections 9.7 to 9.10). Slice: repair (s23,
# f4_eco), clock plan (s24, f4_clk), input plan (s26, f4_win) and
# flavour swaps (s26, f4_swp). Top, each on the slice views of its
# time: port window plan (t14, f7_eco), clock plan (t15, f7_clk), and
# trunk and window plans (t16, f7_fix), whose GDS takes the swapped
# slice, the window plan on flat timing's figures (t17, f7_flt) and
# flavour swaps (t17, f7_swp). An ECO's input is final without the flow's earlier stages of
# its own variant, so make is told with -o not to remake it. The
# recorded f4_win round also ran ECO_PORT_WINDOW on hbm_cmd_ready, which
# left its slacks as they were (54.8 and 10.1 ps), so it is left out.
eco_parasitics=$PWD/build/dcs_slice/eco_parasitics
top_parasitics=$PWD/build/dcs/eco_parasitics
step slice make final-slice views-slice NUM_CORES="$cores" || exit 1
step slice-eco make eco-slice views-eco-slice SLICE_VARIANT=base NUM_CORES="$cores" || exit 1
step slice-clock-plan make clock-plan-slice SLICE_VARIANT=base_eco -o "$views/base_eco/6_final.gds" || exit 1
step slice-clock make -o "$views/base_eco/6_final.gds" eco-slice SLICE_VARIANT=base_eco SLICE_ECO_VARIANT=base_clk \
    SLICE_ECO_PLAN="$eco_parasitics/base_eco/clock_plan.txt" NUM_CORES="$cores" || exit 1
step slice-win make -o "$views/base_clk/6_final.gds" eco-slice views-eco-slice SLICE_VARIANT=base_clk \
    SLICE_ECO_VARIANT=base_win SLICE_ECO_PLAN=flow/dcs_slice/port_plan.txt NUM_CORES="$cores" || exit 1
step slice-swap make -o "$views/base_win/6_final.gds" eco-slice views-eco-slice SLICE_VARIANT=base_win \
    SLICE_ECO_VARIANT=base_swp SLICE_SWAP_PLAN=flow/dcs_slice/swap_plan.txt NUM_CORES="$cores" || exit 1
step top make final-top NUM_CORES="$cores" DCS_SLICE_VIEWS="$views/base" || exit 1
step top-eco make -o "$tops/base/6_final.gds" eco-top TOP_VARIANT=base DCS_SLICE_VIEWS="$views/base_eco" \
    NUM_CORES="$cores" || exit 1
step top-clock-plan make -o "$tops/base_eco/6_final.gds" clock-plan-top TOP_VARIANT=base_eco \
    DCS_SLICE_VIEWS="$views/base_eco" || exit 1
step top-clock make -o "$tops/base_eco/6_final.gds" eco-top TOP_VARIANT=base_eco TOP_ECO_VARIANT=base_clk \
    DCS_SLICE_VIEWS="$views/base_eco" TOP_ECO_PLAN="$top_parasitics/base_eco/clock_plan.txt" TOP_ECO_HOLD=1 \
    NUM_CORES="$cores" || exit 1
step top-fix-route make -o "$tops/base_clk/6_final.gds" "$tops/base_fix/6_1_fill.odb" TOP_VARIANT=base_clk \
    TOP_ECO_VARIANT=base_fix DCS_SLICE_VIEWS="$views/base_win" TOP_TRUNK_PLAN=flow/dcs/trunk_plan.txt \
    TOP_ECO_HOLD=1 NUM_CORES="$cores" || exit 1
step top-fix make -o "$tops/base_clk/6_final.gds" -o "$tops/base_fix/6_1_fill.odb" eco-top TOP_VARIANT=base_clk \
    TOP_ECO_VARIANT=base_fix DCS_SLICE_VIEWS="$views/$slice_variant" TOP_TRUNK_PLAN=flow/dcs/trunk_plan.txt \
    NUM_CORES="$cores" || exit 1
# Flat timing of base_fix on the swapped slice gives the window plan
# its figures (t17, f7_flt). Its hold misses fail the session's verdict,
# so the step passes on the two pin tables alone.
flat_tables=$top_parasitics/base_fix/flat_pins
window_extra="BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L+HB1xp67_ASAP7_75t_SL \
    HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_SL+HB2xp67_ASAP7_75t_SL"
step top-flat-parasitics make -o "$tops/base_fix/6_final.gds" "$top_parasitics/base_fix/parasitics/SS.spef" \
    TOP_VARIANT=base_fix DCS_SLICE_VIEWS="$views/$slice_variant" || exit 1
step top-flat-tables bash -c "make flat-timing FLAT_MODES=func FLAT_WORK=build/anal/flat_base_fix \
    FLAT_PIN_DIR=$flat_tables FLAT_SEQ_DIR=build/anal/timing/liberty \
    FLAT_TOP_NETLIST=$tops/base_fix/6_final.v FLAT_TOP_PARASITICS=$top_parasitics/base_fix/parasitics \
    FLAT_SLICE_NETLIST=$slice/6_final.v FLAT_SLICE_PARASITICS=$eco_parasitics/$slice_variant/parasitics \
    ANAL_THREADS=2; test -s $flat_tables/func_SS.tsv -a -s $flat_tables/func_FF.tsv" || exit 1
step top-flat make -o "$tops/base_fix/6_final.gds" eco-top TOP_VARIANT=base_fix TOP_ECO_VARIANT=base_flt \
    DCS_SLICE_VIEWS="$views/$slice_variant" TOP_WINDOW_FLAT="$flat_tables" WINDOW_EXTRA="$window_extra" \
    NUM_CORES="$cores" || exit 1
step top-swap make -o "$tops/base_flt/6_final.gds" eco-top TOP_VARIANT=base_flt TOP_ECO_VARIANT=base_swp \
    DCS_SLICE_VIEWS="$views/$slice_variant" TOP_SWAP_PLAN=flow/dcs/swap_plan.txt NUM_CORES="$cores" || exit 1

# ----------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------

# OPEN, with every failure on the pending list, exits 0 as well.
step signoff-slice signoff run signoff/dcs_slice.toml -D variant=$slice_variant -j "$cores" \
    --out build/signoff/dcs_slice
step signoff-top signoff run signoff/dcs.toml -D variant=$top_variant -D slice_variant=$slice_variant \
    -j "$cores" --out build/signoff/dcs

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------

step chains-slice env CHECK_DB=$slice/6_final.odb \
    openroad -exit -no_init -no_splash flow/check_chains.tcl
step chains-top env CHECK_DB=$top/6_final.odb CHECK_SLICE_CHAINS=$slice/scan_chains.txt \
    openroad -exit -no_init -no_splash flow/check_chains.tcl
step flat-timing make flat-timing \
    FLAT_TOP_NETLIST=build/signoff/dcs/layout/final.v FLAT_TOP_PARASITICS=build/signoff/dcs/parasitics \
    FLAT_SLICE_NETLIST=build/signoff/dcs_slice/layout/final.v \
    FLAT_SLICE_PARASITICS=build/signoff/dcs_slice/parasitics FLAT_SEQ_DIR=build/anal/timing/liberty ANAL_THREADS=4
step vt-share make vt-share
step utilization-channels make utilization-channels
step ir-sum make ir-sum
step reset-x make reset-x SIM_SLICE_NETLIST=$PWD/$slice/6_final.v SIM_TOP_NETLIST=$PWD/$top/6_final.v
step mbist-netlist make mbist-netlist SIM_SLICE_NETLIST=$PWD/$slice/6_final.v SIM_TOP_NETLIST=$PWD/$top/6_final.v
step scan-shift make scan-shift SIM_SLICE_NETLIST=$PWD/$slice/6_final.v SIM_TOP_NETLIST=$PWD/$top/6_final.v
step scan-shift-cases make scan-shift-cases SIM_SLICE_NETLIST=$PWD/$slice/6_final.v SIM_TOP_NETLIST=$PWD/$top/6_final.v

passed=$(grep -l '^pass' "$log_dir"/*.result 2>/dev/null | wc -l)
failed=$(grep -l '^fail' "$log_dir"/*.result 2>/dev/null | wc -l)
echo "signoff: $passed passed, $failed failed"
grep -h "SIGNOFF" "$log_dir"/signoff-*.log
[ "$failed" -eq 0 ]
