# ----------------------------------------------------------------------
# Makefile
# Implementation flow of dcs_slice and dcs
# ----------------------------------------------------------------------

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
export FLOW_HOME
export TMPDIR = /tmp

.PHONY: all signoff eco-slice clock-plan-slice synth-slice floorplan-slice place-slice cts-slice route-slice final-slice timing-slice ci-place-slice early-slice \
        check-slice early-check-slice ci clean clean-slice clean-synth-slice

all: place-slice

# ----------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so the lists go on the command
# line. DFFHQx4 has no scan twin, and scan flops come only from the scan
# script, so synthesis bars them; later stages may size them. RVT is
# loaded for the instantiated clock gate alone.
DONT_USE_COMMON = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *_ASAP7_75t_R
DONT_USE_SYNTH  = $(DONT_USE_COMMON) SDF*
DONT_USE_LAYOUT = $(DONT_USE_COMMON) SDFL*

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------

TOP_ONLY_RTL  = dcs.sv dcs_codec.sv dcs_codec_link.sv dcs_config.sv dcs_tap.sv dcs_mbist.sv
SLICE_RTL    ?= $(CURDIR)/rtl/dcs_pkg.sv \
                $(filter-out $(addprefix $(CURDIR)/rtl/,dcs_pkg.sv $(TOP_ONLY_RTL)), \
                             $(sort $(wildcard $(CURDIR)/rtl/*.sv)))

# A tracker depth other than 64 builds in a variant of its own.
TRACKER_LINES ?= 64
SLICE_VARIANT ?= $(if $(filter 64,$(TRACKER_LINES)),base,lines$(TRACKER_LINES))

SLICE_WORK    = $(CURDIR)/build/dcs_slice
SLICE_OUT     = $(SLICE_WORK)/results/asap7/dcs_slice/$(SLICE_VARIANT)
SLICE_LOGS    = $(SLICE_WORK)/logs/asap7/dcs_slice/$(SLICE_VARIANT)
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/dcs_slice/$(SLICE_VARIANT)
SLICE_FLOW    = flow/dcs_slice/config.mk flow/dcs_slice/setup.tcl $(wildcard flow/common/*.tcl)
SLICE_MODES   = func mbist shift capture

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/dcs_slice/config.mk \
             WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=$(SLICE_VARIANT) \
             NUM_CORES=$(NUM_CORES) TRACKER_LINES=$(TRACKER_LINES) \
             SLICE_RTL="$(SLICE_RTL)" $(SLICE_OVERRIDES)

# Synthesis starts over when the RTL changes; after a change of its
# settings in config.mk, run clean-synth-slice first. A changed SDC only
# reloads the netlist.
$(SLICE_OUT)/1_2_yosys.v: $(SLICE_RTL)
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)' synth
	cp $(SLICE_OUT)/1_2_yosys.v $(SLICE_OUT)/1_synth.v

$(SLICE_OUT)/1_synth.odb: $(SLICE_OUT)/1_2_yosys.v constraints/dcs_slice.sdc
	cp constraints/dcs_slice.sdc $(SLICE_OUT)/1_2_yosys.sdc
	$(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)' do-1_synth

$(SLICE_OUT)/2_floorplan.odb: $(SLICE_OUT)/1_synth.odb $(SLICE_FLOW) flow/dcs_slice/floorplan.tcl \
                              flow/dcs_slice/scan.tcl flow/dcs_slice/pdn.tcl
	$(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-floorplan

$(SLICE_OUT)/3_3_place_gp.odb: $(SLICE_OUT)/2_floorplan.odb $(SLICE_FLOW) flow/dcs_slice/stitch.tcl
	$(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' \
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_OUT)/3_place.odb: $(SLICE_OUT)/3_3_place_gp.odb flow/dcs_slice/place.tcl flow/dcs_slice/report.tcl
	$(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' \
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(SLICE_OUT)/4_cts.odb: $(SLICE_OUT)/3_place.odb flow/dcs_slice/clock_pre.tcl flow/dcs_slice/clock.tcl \
                        flow/common/clock.tcl
	$(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-cts

# The chains are stitched at global placement and ordered along the
# clock nets after the tree; the top reads their lengths.
$(SLICE_OUT)/scan_chains.txt: $(SLICE_OUT)/4_cts.odb
	test -f $@

$(SLICE_OUT)/5_route.odb: $(SLICE_OUT)/4_cts.odb flow/dcs_slice/route.tcl
	$(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-route

$(SLICE_OUT)/6_final.gds: $(SLICE_OUT)/5_route.odb
	$(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-finish
	$(SLICE_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-gds

# Repair on the routed slice (flow/common/eco.tcl), written as a
# variant of its own that the final stage then completes.
SLICE_ECO_VARIANT ?= $(SLICE_VARIANT)_eco
SLICE_ECO_OUT     = $(SLICE_WORK)/results/asap7/dcs_slice/$(SLICE_ECO_VARIANT)
SLICE_ECO_ORFS    = $(SLICE_ORFS) FLOW_VARIANT=$(SLICE_ECO_VARIANT) DONT_USE_CELLS='$(DONT_USE_LAYOUT)'

# The repair runs at the slow, fast and typical corners, since the clock
# slew limit is judged at the typical one.
SLICE_ECO_CORNERS = CORNERS='slow fast typ' TYP_LIB_FILES='$(SLICE_TYP_LIBS)'

# The repair reads sign-off's extraction of the routed slice, one SPEF a
# corner, so that it sees the slews and delays that sign-off judges, and
# the func mode's constraints, where sign-off holds scan_en at 0: with
# the flow's constraints, which leave it free, the f4 repair found 2,771
# endpoints at the clock gates' SE pins (-51.4 ps) and spent itself on
# them, while sign-off's three func endpoints stayed unrepaired.
SLICE_ECO_PARASITICS = $(SLICE_WORK)/eco_parasitics/$(SLICE_VARIANT)

$(SLICE_WORK)/eco_parasitics/%/parasitics/SS.spef: $(SLICE_WORK)/results/asap7/dcs_slice/%/6_final.gds
	signoff run signoff/dcs_slice.toml --only parasitics -D variant=$* \
	    --out $(SLICE_WORK)/eco_parasitics/$*
	test -s $@ -a -s $(@D)/TT.spef -a -s $(@D)/FF.spef

# Clock outliers of the routed slice, timed at SS alone on sign-off's
# extraction, as a plan for the ECO (flow/dcs_slice/clock_plan.tcl).
# With SLICE_ECO_PLAN naming it, the ECO applies it and splits no leaf
# net, since a split hangs its sinks one stage deeper (f4_eco: the
# r2_request_tag flops 60 ps after the mean).
SLICE_CLOCK_PLAN     = $(SLICE_ECO_PARASITICS)/clock_plan.txt
SLICE_ECO_PLAN      ?=
SLICE_ECO_SLEW      ?= $(if $(SLICE_ECO_PLAN),1000,60)
SLICE_ECO_ROUTE_ALL ?= 1
# Pins without an access point that an incremental route stopped on,
# named ahead (flow/common/eco_route.tcl, ECO_ROUTE_PINS): a try that
# stops has already taken the wires of every net, and the next one
# routed all of them again (r3b_esr, s31: 29,505 violations after the
# first pass, as many as a route from the guides).
SLICE_ECO_ROUTE_PINS ?=
# Input windows that the ECO widens (flow/common/eco.tcl, ECO_PORT_WINDOW)
# and how far under the slew and capacitance limits its repair aims (%).
SLICE_ECO_PORT_WINDOW ?=
SLICE_ECO_SLEW_MARGIN ?= 10
# Setup and hold repair (1) or none (0), for an ECO that only puts in
# its plan on a slice that is signed off
SLICE_ECO_SETUP ?= 1
SLICE_ECO_HOLD  ?= 1

$(SLICE_CLOCK_PLAN): $(SLICE_ECO_PARASITICS)/parasitics/SS.spef flow/dcs_slice/clock_plan.tcl
	$(ANAL_MAKE) $(TIMING_SEQ)
	CLOCK_PLAN_DB=$(SLICE_OUT)/6_final.odb CLOCK_PLAN_SPEF=$< \
	CLOCK_PLAN_SDC=$(CURDIR)/constraints/dcs_slice_func.sdc CLOCK_PLAN_SEQ_DIR=$(TIMING_LIBERTY) \
	CLOCK_PLAN_LATE=25 CLOCK_PLAN_EARLY=30 CLOCK_PLAN_BUFFER=BUFx12_ASAP7_75t_L CLOCK_PLAN_OUT=$@.part \
	    openroad -no_init -no_splash -exit -threads 2 flow/dcs_slice/clock_plan.tcl > $(@:.txt=.log) 2>&1
	mv $@.part $@

clock-plan-slice: $(SLICE_CLOCK_PLAN)

$(SLICE_ECO_OUT)/6_0_eco.odb: $(SLICE_OUT)/6_final.gds $(SLICE_ECO_PARASITICS)/parasitics/SS.spef flow/common/eco.tcl \
                              constraints/dcs_slice.sdc $(SLICE_ECO_PLAN)
	mkdir -p $(SLICE_ECO_OUT)
	cp $(SLICE_OUT)/1_synth.v $(SLICE_OUT)/scan_chains.txt $(SLICE_ECO_OUT)/
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    $(SLICE_ECO_CORNERS) ECO_DB=$(SLICE_OUT)/6_final.odb ECO_SPEF_DIR=$(SLICE_ECO_PARASITICS)/parasitics \
	    ECO_SDC=$(CURDIR)/constraints/dcs_slice_func.sdc ECO_PLAN='$(abspath $(SLICE_ECO_PLAN))' \
	    ECO_CLOCK_SLEW=$(SLICE_ECO_SLEW) ECO_CLOCK_BUFFER=BUFx12_ASAP7_75t_L ECO_NEAR_UM=0 \
	    ECO_ENABLE_BUFFER=BUFx12f_ASAP7_75t_SL ECO_PORT_WINDOW='$(SLICE_ECO_PORT_WINDOW)' \
	    ECO_SLEW_MARGIN=$(SLICE_ECO_SLEW_MARGIN) ECO_SETUP=$(SLICE_ECO_SETUP) ECO_HOLD=$(SLICE_ECO_HOLD)

# With SLICE_SWAP_PLAN naming a plan of flavour swaps (lines 'swap INST
# MASTER'), the ECO variant is the routed slice with those cells in
# another threshold flavour and every wire kept (flow/common/swap.tcl),
# in place of a repair and a route.
SLICE_SWAP_PLAN ?=

ifeq ($(SLICE_SWAP_PLAN),)
$(SLICE_ECO_OUT)/6_1_fill.odb: $(SLICE_ECO_OUT)/6_0_eco.odb flow/common/eco_route.tcl
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	    ECO_ROUTE_TRIES=3 ECO_ROUTE_ALL=$(SLICE_ECO_ROUTE_ALL) ECO_ROUTE_PINS='$(SLICE_ECO_ROUTE_PINS)'
else
$(SLICE_ECO_OUT)/6_1_fill.odb: $(SLICE_OUT)/6_final.gds $(SLICE_SWAP_PLAN) flow/common/swap.tcl
	mkdir -p $(SLICE_ECO_OUT)
	cp $(SLICE_OUT)/1_synth.v $(SLICE_OUT)/scan_chains.txt $(SLICE_ECO_OUT)/
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/swap.tcl RUN_LOG_NAME_STEM=6_0_swap \
	    SWAP_DB=$(SLICE_OUT)/6_final.odb SWAP_PLAN=$(abspath $(SLICE_SWAP_PLAN))
	cp $(SLICE_OUT)/6_final.sdc $(SLICE_ECO_OUT)/6_1_fill.sdc
endif

$(SLICE_ECO_OUT)/6_final.gds: $(SLICE_ECO_OUT)/6_1_fill.odb
	$(SLICE_ECO_ORFS) do-6_report do-gds
	cp $(SLICE_ECO_OUT)/6_1_fill.sdc $(SLICE_ECO_OUT)/6_final.sdc

eco-slice: $(SLICE_ECO_OUT)/6_final.gds

synth-slice: $(SLICE_OUT)/1_synth.odb

floorplan-slice: $(SLICE_OUT)/2_floorplan.odb

place-slice: $(SLICE_OUT)/3_place.odb

cts-slice: $(SLICE_OUT)/4_cts.odb

route-slice: $(SLICE_OUT)/5_route.odb

final-slice: $(SLICE_OUT)/6_final.gds

# Placed timing in each sign-off mode
timing-slice: $(SLICE_OUT)/3_place.odb
	for mode in $(SLICE_MODES); do \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dcs_slice/timing.tcl RUN_LOG_NAME_STEM=3_8_timing_$$mode \
	        TIMING_DB=$< TIMING_SDC=constraints/dcs_slice_$$mode.sdc TIMING_STAGE=3_place_$$mode || exit 1; \
	done

# Integration gate: constraints, macros and supplies on the globally
# placed slice, in every mode. It builds a variant of its own, placed
# without the timing loop and the stage reports, which judge nothing here.
SLICE_GATE = $(MAKE) --no-print-directory SLICE_VARIANT=ci \
             SLICE_OVERRIDES="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1"

ci-place-slice:
	$(SLICE_GATE) check-slice

early-slice:
	$(SLICE_GATE) early-check-slice

check-slice: $(SLICE_OUT)/3_3_place_gp.odb
	for mode in $(SLICE_MODES); do \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dcs_slice/check.tcl RUN_LOG_NAME_STEM=3_9_check_$$mode \
	        CHECK_DB=$< CHECK_SDC=constraints/dcs_slice_$$mode.sdc || exit 1; \
	done
	! $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dcs_slice/check.tcl RUN_LOG_NAME_STEM=3_9_check_spoiled \
	    CHECK_DB=$< CHECK_SDC=tests/cases/unconstrained_reset.sdc
	grep -q "unconstrained endpoint u_reset_sync" $(SLICE_LOGS)/3_9_check_spoiled.log

early-check-slice: $(SLICE_OUT)/3_3_place_gp.odb
	signoff run signoff/dcs_slice.toml --early $<

clean-synth-slice:
	$(SLICE_ORFS) clean_synth

clean-slice:
	rm -rf $(SLICE_WORK)

# ----------------------------------------------------------------------
# Top, model and integration
# ----------------------------------------------------------------------

-include flow/dcs_slice/views.mk
-include flow/dcs/targets.mk
-include flow/check.mk
-include flow/analysis.mk
-include tests/sim.mk
-include $(wildcard model/*.mk)

ci:
	scripts/ci.sh

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------

# Views of both levels for chip integration, each file named after its
# level: GDS, abstract LEF, one Liberty view a corner (each written in a
# session of its own), netlist, sign-off's SPEF a corner, the flow's SDC
# and one resolved SDC a mode, the pin orders and chain descriptions,
# timing reports of each level and of the flat block, a manifest and the
# SHA-256 sums.
# HANDOFF_SLICE_OUT and HANDOFF_TOP_OUT may name results folders that
# were built before; the views are then taken as they are and nothing is
# rebuilt. HANDOFF_SLICE_VARIANT and HANDOFF_TOP_VARIANT name their
# variants for the manifest. The timing reports come from the sign-off
# run folders HANDOFF_SLICE_SIGNOFF and HANDOFF_TOP_SIGNOFF, and fail
# unless each run read the database handed off.
HANDOFF_DIR           ?= build/handoff
HANDOFF_SLICE_OUT     ?= $(SLICE_OUT)
HANDOFF_TOP_OUT       ?= $(TOP_OUT)
HANDOFF_SLICE_VARIANT ?= $(SLICE_VARIANT)
HANDOFF_TOP_VARIANT   ?= $(TOP_VARIANT)
HANDOFF_MODES          = func mbist shift capture
HANDOFF_SLICE_SIGNOFF ?= build/signoff/dcs_slice
HANDOFF_TOP_SIGNOFF   ?= build/signoff/dcs

HANDOFF_SLICE = $(addprefix $(HANDOFF_SLICE_OUT)/,6_final.gds 6_final.v 6_final.sdc)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_SLICE_OUT)/,dcs_slice.lef dcs_slice_slow.lib dcs_slice_fast.lib dcs_slice_typ.lib)
HANDOFF_TOP   = $(addprefix $(HANDOFF_TOP_OUT)/,6_final.gds 6_final.v 6_final.sdc)
HANDOFF_ROAD  = openroad -exit -no_init -no_splash -threads 1
HANDOFF_LOGS  = build/handoff_logs

.PHONY: handoff handoff-views pin-orders pin-orders-cases scan-chains scan-chains-cases mode-sdc

handoff:
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory pin-orders
	$(MAKE) --no-print-directory scan-chains
	$(MAKE) --no-print-directory mode-sdc
	$(MAKE) --no-print-directory flat-reports TIMING_SLICE_RUN=$(HANDOFF_SLICE_SIGNOFF) TIMING_TOP_RUN=$(HANDOFF_TOP_SIGNOFF)
	$(MAKE) --no-print-directory timing-reports TIMING_SLICE_RUN=$(HANDOFF_SLICE_SIGNOFF) TIMING_TOP_RUN=$(HANDOFF_TOP_SIGNOFF) \
	    TIMING_OUT=$(HANDOFF_DIR)/timing \
	    TIMING_DATABASES="dcs_slice:$(HANDOFF_SLICE_OUT)/6_final.odb dcs:$(HANDOFF_TOP_OUT)/6_final.odb"
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) \
	    --level dcs_slice:$(HANDOFF_SLICE_VARIANT):$(HANDOFF_SLICE_OUT):$(HANDOFF_SLICE_SIGNOFF) \
	    --level dcs:$(HANDOFF_TOP_VARIANT):$(HANDOFF_TOP_OUT):$(HANDOFF_TOP_SIGNOFF) --timing timing
	cd $(HANDOFF_DIR) && sha256sum MANIFEST dcs_slice/* dcs/* timing/*/* > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR)"

handoff-views: $(HANDOFF_SLICE) $(HANDOFF_VIEWS) $(HANDOFF_TOP)
	mkdir -p $(HANDOFF_DIR)/dcs_slice $(HANDOFF_DIR)/dcs
	for file in $(HANDOFF_SLICE); do cp $$file $(HANDOFF_DIR)/dcs_slice/dcs_slice$${file##*/6_final}; done
	cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/dcs_slice/
	for file in $(HANDOFF_TOP); do cp $$file $(HANDOFF_DIR)/dcs/dcs$${file##*/6_final}; done
	for corner in SS TT FF; do \
	    cp $(HANDOFF_SLICE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/dcs_slice/dcs_slice_$$corner.spef || exit 1; \
	    cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/dcs/dcs_$$corner.spef || exit 1; \
	done

# One openroad session a level, from the routed database
pin-orders: $(HANDOFF_SLICE_OUT)/6_final.odb $(HANDOFF_TOP_OUT)/6_final.odb
	mkdir -p $(HANDOFF_DIR)/dcs_slice $(HANDOFF_DIR)/dcs $(HANDOFF_LOGS)
	PIN_ORDER_DB=$(HANDOFF_SLICE_OUT)/6_final.odb PIN_ORDER_OUT=$(HANDOFF_DIR)/dcs_slice/dcs_slice_pins.txt \
	PIN_ORDER_RUN=$(HANDOFF_SLICE_VARIANT) $(HANDOFF_ROAD) flow/common/pin_order.tcl > $(HANDOFF_LOGS)/pins_dcs_slice.log 2>&1; \
	grep -E '^(ERROR|PIN-ORDER)' $(HANDOFF_LOGS)/pins_dcs_slice.log; grep -q '^PIN-ORDER PASS' $(HANDOFF_LOGS)/pins_dcs_slice.log
	PIN_ORDER_DB=$(HANDOFF_TOP_OUT)/6_final.odb PIN_ORDER_OUT=$(HANDOFF_DIR)/dcs/dcs_pins.txt \
	PIN_ORDER_RUN=$(HANDOFF_TOP_VARIANT) $(HANDOFF_ROAD) flow/common/pin_order.tcl > $(HANDOFF_LOGS)/pins_dcs.log 2>&1; \
	grep -E '^(ERROR|PIN-ORDER)' $(HANDOFF_LOGS)/pins_dcs.log; grep -q '^PIN-ORDER PASS' $(HANDOFF_LOGS)/pins_dcs.log

# A slice with one pin moved off its edge must fail.
pin-orders-cases: $(HANDOFF_SLICE_OUT)/6_final.odb
	mkdir -p $(HANDOFF_LOGS)
	PIN_ORDER_DB=$< BAD_DB=$(HANDOFF_LOGS)/pins_off_edge.odb $(HANDOFF_ROAD) tests/cases/pins_off_edge.tcl
	! PIN_ORDER_DB=$(HANDOFF_LOGS)/pins_off_edge.odb PIN_ORDER_OUT=$(HANDOFF_LOGS)/pins_off_edge.txt \
	    PIN_ORDER_RUN=spoiled $(HANDOFF_ROAD) flow/common/pin_order.tcl > $(HANDOFF_LOGS)/pins_off_edge.log 2>&1
	grep -E '^(ERROR|PIN-ORDER)' $(HANDOFF_LOGS)/pins_off_edge.log
	grep -q '^ERROR hbm_rd_valid at .* touches no edge' $(HANDOFF_LOGS)/pins_off_edge.log
	grep -q '^PIN-ORDER FAIL' $(HANDOFF_LOGS)/pins_off_edge.log

# Traced through both final netlists and compared with the flow's own
# descriptions, written at stitching
scan-chains: $(HANDOFF_SLICE_OUT)/6_final.v $(HANDOFF_TOP_OUT)/6_final.v
	mkdir -p $(HANDOFF_DIR)/dcs_slice $(HANDOFF_DIR)/dcs $(HANDOFF_LOGS)
	python3 scripts/scan_chains.py \
	    --slice-netlist $(HANDOFF_SLICE_OUT)/6_final.v --top-netlist $(HANDOFF_TOP_OUT)/6_final.v \
	    --slice-out $(HANDOFF_DIR)/dcs_slice/dcs_slice_scan_chains.txt \
	    --top-out $(HANDOFF_DIR)/dcs/dcs_scan_chains.txt \
	    --slice-run $(HANDOFF_SLICE_VARIANT) --top-run $(HANDOFF_TOP_VARIANT) \
	    --slice-flow $(HANDOFF_SLICE_OUT)/scan_chains.txt --top-flow $(HANDOFF_TOP_OUT)/scan_chains.txt \
	    > $(HANDOFF_LOGS)/scan_chains.log; \
	status=$$?; grep -v '^CHAIN ' $(HANDOFF_LOGS)/scan_chains.log; exit $$status

# A top netlist with one chain cut must fail.
scan-chains-cases: $(HANDOFF_SLICE_OUT)/6_final.v $(HANDOFF_TOP_OUT)/6_final.v
	tests/sim/prepare_netlist.sh $(HANDOFF_TOP_OUT)/6_final.v tests/cases/scan_broken_chain.sed \
	    $(HANDOFF_LOGS)/scan_broken_chain.v
	! python3 scripts/scan_chains.py \
	    --slice-netlist $(HANDOFF_SLICE_OUT)/6_final.v --top-netlist $(HANDOFF_LOGS)/scan_broken_chain.v \
	    --slice-out $(HANDOFF_LOGS)/broken_slice_chains.txt --top-out $(HANDOFF_LOGS)/broken_chains.txt \
	    > $(HANDOFF_LOGS)/scan_broken_chain.log
	grep -E '^(ERROR|SCAN-CHAINS)' $(HANDOFF_LOGS)/scan_broken_chain.log
	grep -q "^ERROR chain at scan_out\[[0-9]*\]: net 1'b0 has no driver" $(HANDOFF_LOGS)/scan_broken_chain.log

# One sta session a level and mode, on the final netlist with its
# parasitics; the top reads the slice's slow view.
MODE_SDC_RUN = sta -exit -no_splash flow/common/mode_sdc.tcl

mode-sdc: $(HANDOFF_SLICE_OUT)/6_final.v $(HANDOFF_TOP_OUT)/6_final.v $(HANDOFF_SLICE_OUT)/dcs_slice_slow.lib
	mkdir -p $(HANDOFF_DIR)/dcs_slice $(HANDOFF_DIR)/dcs $(HANDOFF_LOGS)
	for mode in $(HANDOFF_MODES); do \
	    MODE_SDC_DESIGN=dcs_slice MODE_SDC_NETLIST=$(HANDOFF_SLICE_OUT)/6_final.v \
	    MODE_SDC_SPEF=$(HANDOFF_SLICE_OUT)/6_final.spef MODE_SDC_LIBS= \
	    MODE_SDC_SOURCE=constraints/dcs_slice_$$mode.sdc MODE_SDC_RUN=$(HANDOFF_SLICE_VARIANT) \
	    MODE_SDC_OUT=$(HANDOFF_DIR)/dcs_slice/dcs_slice_$$mode.sdc \
	        $(MODE_SDC_RUN) > $(HANDOFF_LOGS)/sdc_dcs_slice_$$mode.log 2>&1; \
	    grep '^MODE-SDC' $(HANDOFF_LOGS)/sdc_dcs_slice_$$mode.log; \
	    grep -q '^MODE-SDC PASS' $(HANDOFF_LOGS)/sdc_dcs_slice_$$mode.log || exit 1; \
	    MODE_SDC_DESIGN=dcs MODE_SDC_NETLIST=$(HANDOFF_TOP_OUT)/6_final.v \
	    MODE_SDC_SPEF=$(HANDOFF_TOP_OUT)/6_final.spef MODE_SDC_LIBS=$(HANDOFF_SLICE_OUT)/dcs_slice_slow.lib \
	    MODE_SDC_SOURCE=constraints/dcs_$$mode.sdc MODE_SDC_RUN=$(HANDOFF_TOP_VARIANT) \
	    MODE_SDC_OUT=$(HANDOFF_DIR)/dcs/dcs_$$mode.sdc \
	        $(MODE_SDC_RUN) > $(HANDOFF_LOGS)/sdc_dcs_$$mode.log 2>&1; \
	    grep '^MODE-SDC' $(HANDOFF_LOGS)/sdc_dcs_$$mode.log; \
	    grep -q '^MODE-SDC PASS' $(HANDOFF_LOGS)/sdc_dcs_$$mode.log || exit 1; \
	done

# Both levels from the RTL to GDS, the sign-off command on each and the
# project's own checks. It takes hours and runs outside CI.
signoff:
	scripts/signoff.sh

clean: clean-slice
	rm -rf build/dcs
