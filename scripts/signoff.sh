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
# Revision r3: the slice after its ECO (s29, r3b_ec2: the flavour swaps
# of s28, a buffer on one scan enable net, and the flow's slew, setup and
# hold repair, with every net routed again), six more flavour swaps
# (r3b_esw, signed off in s30), 27 window swaps (r3b_esx, s30) and ten
# more for hold at hbm_cmd_ready (r3b_esh, s31), and
# the top on it with its clock plan and window plan in one ECO (r3w_cw,
# s30) and a second ECO with slice clock pin delays and M7 straps over
# the slices (r3w_c2, s31). The rounds that signed off the pair of
# 496ab50 (f4_swp, f7_swp) name cells of the r2 netlists and run at that
# commit.
slice_variant=base_esh
top_variant=base_c2
slice=$results/$slice_variant
top=build/dcs/results/asap7/dcs/$top_variant
views=$PWD/$results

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

# The slice to GDS, then its ECO on sign-off's extraction (s29): the
# flavour swaps found on r3b (flow/dcs_slice/swap_plan_r3.txt) and a
# buffer on one scan enable net (flow/dcs_slice/eco_plan_r3.txt) first,
# then the flow's slew, setup and hold repair, with no clock leaf split
# and every net routed again from its guides; then six flavour swaps
# with every wire kept (flow/dcs_slice/swap_plan_r3e.txt), found on
# sign-off's extraction of that route, and 27 more that widen the
# windows of hbm_cmd_ready and l2_rsp_ready (flow/dcs_slice/
# swap_plan_r3w.txt, s30). The top goes to GDS on the final slice's
# views, then takes its clock plan on sign-off's extraction
# (flow/dcs/clock_plan.tcl, with the slice's mean register latency at SS
# read on its sign-off run), the window tables of the slices' input
# pins with that plan put in as a pre-edit (flow/dcs/window.tcl), and
# one ECO with both plans and its own hold repair, with no clock leaf
# split and every net routed again (s30). The recorded top r3w was
# routed on the views of r3b and took r3b_swp's GDS in its final stage;
# here the final slice's views serve throughout, since a changed view
# would rebuild the top from its synthesized database. An ECO's input is
# final without the flow's earlier stages of its own variant, so make
# is told with -o not to remake it.
tops=build/dcs/results/asap7/dcs
top_parasitics=$PWD/build/dcs/eco_parasitics
step slice make final-slice views-slice NUM_CORES="$cores" || exit 1
step slice-eco make eco-slice views-eco-slice SLICE_VARIANT=base \
    SLICE_ECO_PLAN="flow/dcs_slice/swap_plan_r3.txt flow/dcs_slice/eco_plan_r3.txt" NUM_CORES="$cores" || exit 1
step slice-swap make -o "$views/base_eco/6_final.gds" eco-slice views-eco-slice SLICE_VARIANT=base_eco \
    SLICE_ECO_VARIANT=base_esw SLICE_SWAP_PLAN=flow/dcs_slice/swap_plan_r3e.txt NUM_CORES="$cores" || exit 1
step slice-window make -o "$views/base_esw/6_final.gds" eco-slice views-eco-slice SLICE_VARIANT=base_esw \
    SLICE_ECO_VARIANT=base_esx SLICE_SWAP_PLAN=flow/dcs_slice/swap_plan_r3w.txt NUM_CORES="$cores" || exit 1
step slice-hold make -o "$views/base_esx/6_final.gds" eco-slice views-eco-slice SLICE_VARIANT=base_esx \
    SLICE_ECO_VARIANT=base_esh SLICE_SWAP_PLAN=flow/dcs_slice/swap_plan_r3h.txt NUM_CORES="$cores" || exit 1
# The top's layout up to its first ECO takes base_esx's views, as the
# recorded r3w_cw did; its second ECO and sign-off take base_esh's.
step top make final-top NUM_CORES="$cores" DCS_SLICE_VIEWS="$views/base_esx" || exit 1
step top-clock-plan make -o "$tops/base/6_final.gds" clock-plan-top TOP_VARIANT=base \
    DCS_SLICE_VIEWS="$views/base_esx" TOP_SLICE_MEAN=331.5 || exit 1
step top-window make -j "$((cores / 2))" -o "$tops/base/6_final.gds" window-top TOP_VARIANT=base \
    DCS_SLICE_VIEWS="$views/base_esx" TOP_TRUNK_PLAN="$top_parasitics/base/clock_plan.txt" || exit 1
step top-clock make -o "$tops/base/6_final.gds" eco-top TOP_VARIANT=base TOP_ECO_VARIANT=base_cw \
    DCS_SLICE_VIEWS="$views/base_esx" TOP_TRUNK_PLAN="$top_parasitics/base/clock_plan.txt" \
    TOP_ECO_PLAN="$top_parasitics/base/window/plan.txt" TOP_ECO_HOLD=1 TOP_ECO_SLEW=1000 \
    NUM_CORES="$cores" || exit 1
# The second ECO (s31) reads sign-off's extraction of base_cw, routes only
# the nets that it touches, and takes base_esh's GDS in its final stage.
step top-c2-parasitics make "$top_parasitics/base_cw/parasitics/SS.spef" TOP_VARIANT=base_cw \
    DCS_SLICE_VIEWS="$views/base_esx" -o "$tops/base_cw/6_final.gds" || exit 1
step top-c2 make -o "$tops/base_cw/6_final.gds" -o "$top_parasitics/base_cw/parasitics/SS.spef" \
    "$tops/base_c2/6_1_fill.odb" TOP_VARIANT=base_cw TOP_ECO_VARIANT=base_c2 DCS_SLICE_VIEWS="$views/base_esx" \
    TOP_ECO_PLAN=flow/dcs/eco_plan_r3.txt TOP_ECO_TCL=flow/dcs/straps.tcl TOP_ECO_HOLD=1 TOP_ECO_SLEW=1000 \
    TOP_ECO_ROUTE_ALL=0 TOP_TRUNK_PLAN= NUM_CORES="$cores" || exit 1
step top-c2-final make -o "$tops/base_c2/6_1_fill.odb" eco-top TOP_VARIANT=base_cw TOP_ECO_VARIANT=base_c2 \
    DCS_SLICE_VIEWS="$views/$slice_variant" TOP_TRUNK_PLAN= NUM_CORES="$cores" || exit 1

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
