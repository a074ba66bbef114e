# ----------------------------------------------------------------------
# analysis.mk
# Project checks beyond the sign-off command
# ----------------------------------------------------------------------

.PHONY: analysis flat-timing vt-share utilization-channels ir-sum ir-modes analysis-cases \
        timing-ports flat-reports timing-reports timing-reports-cases

# Each check prints one line a figure (check, figure, value, limit,
# pass or fail) and fails on a miss or when it cannot run.
ANAL_WORK    ?= build/anal
ANAL_THREADS ?= 2
ANAL_ROAD     = openroad -exit -no_init -no_splash -threads 1
ANAL_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

analysis: flat-timing vt-share utilization-channels ir-sum

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# The synthesized netlists stand in until the routed ones exist. For
# the routed block, name each level's final.v and parasitics folder
# from its sign-off run (build/signoff/NAME/layout, .../parasitics).
FLAT_TOP_NETLIST      ?= build/dcs/results/asap7/dcs/base/1_synth.v
FLAT_SLICE_NETLIST    ?= build/dcs_slice/results/asap7/dcs_slice/base/1_synth.v
FLAT_TOP_PARASITICS   ?=
FLAT_SLICE_PARASITICS ?=
FLAT_CLOCKS           ?= $(if $(FLAT_TOP_PARASITICS),propagated,ideal)
FLAT_SDC_PREFIX       ?= constraints/dcs_
FLAT_MODES            ?= func mbist shift capture
FLAT_CORNERS          ?= SS FF
FLAT_SLICE_COUNT      ?= 8
FLAT_REPORT_DIR       ?=
FLAT_PIN_DIR          ?=
FLAT_SEQ_DIR          ?=
FLAT_WORK             ?= $(ANAL_WORK)/flat

FLAT_RESULTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK)/$(mode)_$(corner).txt))

# One sta session a mode and corner, two at a time. A session that
# stops early leaves no result file, and the check then fails.
flat-timing:
	rm -rf $(FLAT_WORK)
	mkdir -p $(FLAT_WORK)
	-$(ANAL_MAKE) -k -j$(ANAL_THREADS) $(FLAT_RESULTS)
	@status=0; \
	for run in $(FLAT_RESULTS); do \
	    if [ -f $$run ]; then cat $$run; \
	    else printf "%-20s %-34s %10s %8s  %-4s  %s\n" flat-timing session_$$(basename $$run .txt) - - fail \
	             "did not finish, see $${run%.txt}.log"; status=1; fi; \
	done; \
	if cat $(FLAT_RESULTS) 2>/dev/null | awk '$$5 == "fail" { found = 1 } END { exit !found }'; then status=1; fi; \
	exit $$status

$(FLAT_WORK)/%.txt:
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	FLAT_SDC=$(FLAT_SDC_PREFIX)$(word 1,$(subst _, ,$*)).sdc FLAT_RESULT=$@ \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_SLICE_PARASITICS=$(FLAT_SLICE_PARASITICS) \
	FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SLICE_COUNT=$(FLAT_SLICE_COUNT) FLAT_REPORT_DIR=$(FLAT_REPORT_DIR) \
	FLAT_PIN_TABLE=$(if $(FLAT_PIN_DIR),$(FLAT_PIN_DIR)/$*.tsv) \
	FLAT_SEQ_DIR=$(FLAT_SEQ_DIR) sta -exit -no_splash scripts/flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1

# ----------------------------------------------------------------------
# Timing reports for the hand-off
# ----------------------------------------------------------------------

# Each level's figures and worst paths come from its sign-off run
# folder. Sign-off lists no path per port, so one sta session a level,
# mode and corner times the ports on the same netlist and SPEF, and the
# top reads the slice views that its run read. These sessions and the
# flat ones read the sequential libraries with the clock gates' arcs
# made unconditional, as sign-off times them. TIMING_RUN_ROOT is the
# checkout from which sign-off ran, to which the runs' file names are
# relative.
TIMING_SLICE_RUN ?= build/signoff/dcs_slice
TIMING_TOP_RUN   ?= build/signoff/dcs
TIMING_RUN_ROOT  ?= .
TIMING_MODES     ?= func mbist shift capture
TIMING_CORNERS   ?= SS TT FF
TIMING_WORK      ?= $(ANAL_WORK)/timing
TIMING_FLAT      ?= $(TIMING_WORK)/flat
TIMING_OUT       ?= $(TIMING_WORK)/reports
TIMING_DATABASES ?=

TIMING_LIBERTY = $(TIMING_WORK)/liberty
TIMING_SEQ     = $(foreach corner,$(TIMING_CORNERS),$(foreach flavour,RVT LVT SLVT,$(TIMING_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))
TIMING_PORTS = $(foreach level,dcs_slice dcs,$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_WORK)/ports/$(level)/$(mode)_$(corner).tsv)))

$(TIMING_LIBERTY)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	tclsh scripts/gate_liberty.tcl $< $@

timing-ports: $(TIMING_SEQ)
	rm -rf $(TIMING_WORK)/ports
	mkdir -p $(TIMING_WORK)/ports/dcs_slice $(TIMING_WORK)/ports/dcs
	-$(ANAL_MAKE) -k -j$(ANAL_THREADS) $(TIMING_PORTS)

$(TIMING_WORK)/ports/dcs_slice/%.tsv:
	PORT_DESIGN=dcs_slice PORT_MODE=$(word 1,$(subst _, ,$*)) PORT_CORNER=$(word 2,$(subst _, ,$*)) \
	PORT_SDC=constraints/dcs_slice_$(word 1,$(subst _, ,$*)).sdc PORT_VIEWS= \
	PORT_NETLIST=$(TIMING_SLICE_RUN)/layout/final.v PORT_SPEF=$(TIMING_SLICE_RUN)/parasitics/$(word 2,$(subst _, ,$*)).spef \
	PORT_SEQ_DIR=$(TIMING_LIBERTY) PORT_OUT=$@ sta -exit -no_splash -threads 1 scripts/level_ports.tcl > $(@:.tsv=.log) 2>&1

$(TIMING_WORK)/ports/dcs/%.tsv:
	views=$$(python3 scripts/timing_reports.py views $(TIMING_TOP_RUN) $(word 2,$(subst _, ,$*)) --root $(TIMING_RUN_ROOT)) && \
	PORT_DESIGN=dcs PORT_MODE=$(word 1,$(subst _, ,$*)) PORT_CORNER=$(word 2,$(subst _, ,$*)) \
	PORT_SDC=constraints/dcs_$(word 1,$(subst _, ,$*)).sdc PORT_VIEWS=$$views \
	PORT_NETLIST=$(TIMING_TOP_RUN)/layout/final.v PORT_SPEF=$(TIMING_TOP_RUN)/parasitics/$(word 2,$(subst _, ,$*)).spef \
	PORT_SEQ_DIR=$(TIMING_LIBERTY) PORT_OUT=$@ sta -exit -no_splash -threads 1 scripts/level_ports.tcl > $(@:.tsv=.log) 2>&1

# Flat sessions on both runs' netlists and SPEF, with their reports.
# The check's own verdict is left to flat-timing: a session that stops
# leaves its reports missing, and timing-reports then fails.
flat-reports: $(TIMING_SEQ)
	rm -rf $(TIMING_FLAT)
	-$(ANAL_MAKE) flat-timing FLAT_WORK=$(TIMING_WORK)/flat_sessions FLAT_REPORT_DIR=$(TIMING_FLAT) FLAT_SEQ_DIR=$(TIMING_LIBERTY) \
	    FLAT_MODES="$(TIMING_MODES)" FLAT_CORNERS="$(TIMING_CORNERS)" \
	    FLAT_TOP_NETLIST=$(TIMING_TOP_RUN)/layout/final.v FLAT_SLICE_NETLIST=$(TIMING_SLICE_RUN)/layout/final.v \
	    FLAT_TOP_PARASITICS=$(TIMING_TOP_RUN)/parasitics FLAT_SLICE_PARASITICS=$(TIMING_SLICE_RUN)/parasitics

timing-reports: timing-ports
	python3 scripts/timing_reports.py collect --out $(TIMING_OUT) \
	    --modes "$(TIMING_MODES)" --corners "$(TIMING_CORNERS)" --root $(TIMING_RUN_ROOT) \
	    --level dcs_slice:$(TIMING_SLICE_RUN):$(TIMING_WORK)/ports/dcs_slice \
	    --level dcs:$(TIMING_TOP_RUN):$(TIMING_WORK)/ports/dcs \
	    $(addprefix --database ,$(TIMING_DATABASES)) --flat $(TIMING_FLAT)

# A sign-off path report cut short inside its last path, and a corner
# that the run folder lacks, must each fail with a line naming them, and
# a library without clock gates must stop the library copy.
TIMING_CASES = $(ANAL_WORK)/timing_cases

timing-reports-cases:
	rm -rf $(TIMING_CASES)
	mkdir -p $(TIMING_CASES)
	python3 scripts/timing_reports.py collect --out $(TIMING_CASES)/good --modes func --corners SS \
	    --level dcs_slice:tests/cases/timing_run:tests/cases/timing_run/ports
	cp -r tests/cases/timing_run $(TIMING_CASES)/run_cut
	cp tests/cases/timing_setup_cut.rpt $(TIMING_CASES)/run_cut/timing/func/SS/setup.rpt
	! python3 scripts/timing_reports.py collect --out $(TIMING_CASES)/cut --modes func --corners SS \
	    --level dcs_slice:$(TIMING_CASES)/run_cut:tests/cases/timing_run/ports > $(TIMING_CASES)/cut.log
	cat $(TIMING_CASES)/cut.log
	grep -q "^ERROR dcs_slice func SS: $(TIMING_CASES)/run_cut/timing/func/SS/setup.rpt:[0-9]*: path without one group and one slack line" $(TIMING_CASES)/cut.log
	! python3 scripts/timing_reports.py collect --out $(TIMING_CASES)/missing --modes func --corners "SS FF" \
	    --level dcs_slice:tests/cases/timing_run:tests/cases/timing_run/ports > $(TIMING_CASES)/missing.log
	cat $(TIMING_CASES)/missing.log
	grep -q "^ERROR dcs_slice func FF: tests/cases/timing_run/timing/func/FF/sta.tsv: No such file or directory" $(TIMING_CASES)/missing.log
	test ! -e $(TIMING_CASES)/cut -a ! -e $(TIMING_CASES)/missing
	! tclsh scripts/gate_liberty.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_DFFHQNV2X_LVT_TT_nldm_FAKE.lib \
	    $(TIMING_CASES)/no_gates.lib > $(TIMING_CASES)/no_gates.log
	cat $(TIMING_CASES)/no_gates.log
	grep -q "^GATE-LIBERTY FAIL .*: 0 conditions removed for 0 clock gates" $(TIMING_CASES)/no_gates.log
	test ! -e $(TIMING_CASES)/no_gates.lib

# ----------------------------------------------------------------------
# Vt share, utilization and channels
# ----------------------------------------------------------------------

LEVEL_SLICE_DB ?= build/dcs_slice/results/asap7/dcs_slice/base/6_final.odb
LEVEL_TOP_DB   ?= build/dcs/results/asap7/dcs/base/6_final.odb
LEVEL_SLICE_PLACED_DB ?= $(dir $(LEVEL_SLICE_DB))3_place.odb

vt-share:
	LEVEL_SLICE_DB=$(LEVEL_SLICE_DB) LEVEL_TOP_DB=$(LEVEL_TOP_DB) $(ANAL_ROAD) scripts/vt_share.tcl

utilization-channels:
	LEVEL_SLICE_DB=$(LEVEL_SLICE_DB) LEVEL_SLICE_PLACED_DB=$(LEVEL_SLICE_PLACED_DB) LEVEL_TOP_DB=$(LEVEL_TOP_DB) $(ANAL_ROAD) scripts/utilization_channels.tcl

# ----------------------------------------------------------------------
# IR drop of both levels
# ----------------------------------------------------------------------

IR_SLICE_REPORT ?= build/signoff/dcs_slice/report.json
IR_TOP_REPORT   ?= build/signoff/dcs/report.json

ir-sum:
	python3 scripts/ir_sum.py $(IR_SLICE_REPORT) $(IR_TOP_REPORT)

# ----------------------------------------------------------------------
# IR drop in every mode
# ----------------------------------------------------------------------

# Static drop of each rail with each mode's own activity, at both levels
# and summed, from the routed databases and their SPEF. The functional
# activity is the RTL workload's rate phase, taken twice from time 0 to
# the start and to the end of the phase and differenced. One openroad
# session at a time, the slice before the top, which takes the slice's
# power for the mode.
IR_MODES       ?= func mbist shift capture
IR_WORK        ?= $(ANAL_WORK)/ir_modes
IR_SLICE_DB    ?= $(LEVEL_SLICE_DB)
IR_TOP_DB      ?= $(LEVEL_TOP_DB)
IR_SLICE_LIB   ?= $(dir $(IR_SLICE_DB))dcs_slice_typ.lib
IR_BUMPS       ?= signoff/dcs_bumps.toml
IR_BENCH        = $(IR_WORK)/bench
IR_BENCH_FILES  = tests/sim/asap7_icg_models.v $(wildcard tb/macros/*.sv) rtl/dcs_pkg.sv \
                  $(filter-out rtl/dcs_pkg.sv,$(wildcard rtl/*.sv)) model/dcs_ref.sv tb/dcs_tb_slice.sv \
                  tb/dcs_tb.sv tests/sim/activity_tb.sv

$(IR_BENCH)/obj/Vactivity_tb: $(IR_BENCH_FILES)
	mkdir -p $(IR_BENCH)
	verilator --binary --timing --trace-saif -O1 -j 2 --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -Wno-fatal -Wno-lint -Wno-style -Irtl -Itb -Imodel --top-module activity_tb -Mdir $(IR_BENCH)/obj \
	    $(IR_BENCH_FILES) > $(IR_BENCH)/build.log 2>&1 || { tail -20 $(IR_BENCH)/build.log; exit 1; }

$(IR_BENCH)/%.saif: $(IR_BENCH)/obj/Vactivity_tb
	$< +test=workload +period_ns=0.943 +verilator+seed+1 +stop=$* +saif=$@.new > $(IR_BENCH)/$*.log 2>&1
	grep -q '^NOTE stopped at' $(IR_BENCH)/$*.log
	mv $@.new $@

IR_SAIF = $(IR_BENCH)/end.saif --start $(IR_BENCH)/start.saif --period-ns 0.943

$(IR_WORK)/activity_dcs_slice.tcl: $(IR_BENCH)/start.saif $(IR_BENCH)/end.saif $(IR_SLICE_DB)
	python3 scripts/saif_activity.py $(IR_SAIF) $(basename $(IR_SLICE_DB)).v 'activity_tb/u_bench/dut/u_slice_*' > $@.new
	mv $@.new $@

$(IR_WORK)/activity_dcs.tcl: $(IR_BENCH)/start.saif $(IR_BENCH)/end.saif $(IR_TOP_DB)
	python3 scripts/saif_activity.py $(IR_SAIF) $(basename $(IR_TOP_DB)).v activity_tb/u_bench/dut > $@.new
	mv $@.new $@

ir-modes: $(IR_WORK)/activity_dcs_slice.tcl $(IR_WORK)/activity_dcs.tcl
	rm -f $(foreach mode,$(IR_MODES),$(IR_WORK)/dcs_slice_$(mode).txt $(IR_WORK)/dcs_$(mode).txt)
	for mode in $(IR_MODES); do \
	    for level in dcs_slice dcs; do \
	        database=$$([ $$level = dcs ] && echo $(IR_TOP_DB) || echo $(IR_SLICE_DB)); \
	        IR_LEVEL=$$level IR_MODE=$$mode IR_WORK=$(IR_WORK) IR_DB=$$database \
	        IR_SPEF=$${database%.odb}.spef IR_SDC=constraints/$${level}_$$mode.sdc \
	        IR_ACTIVITY=$(IR_WORK)/activity_$$level.tcl IR_SLICE_LIB=$(IR_SLICE_LIB) IR_BUMPS=$(IR_BUMPS) \
	            $(ANAL_ROAD) scripts/ir_modes.tcl > $(IR_WORK)/$${level}_$$mode.log 2>&1; \
	        grep '^IR-MODES' $(IR_WORK)/$${level}_$$mode.log; \
	    done; \
	done
	tclsh scripts/ir_modes_judge.tcl $(IR_WORK) $(IR_MODES)

# ----------------------------------------------------------------------
# Spoiled inputs
# ----------------------------------------------------------------------

# Each check must fail on its spoiled input, on the figure that was
# spoiled. The databases are spoiled copies of the current ones.
ANAL_CASES = $(ANAL_WORK)/cases

analysis-cases:
	rm -rf $(ANAL_CASES)
	mkdir -p $(ANAL_CASES)
	! $(ANAL_MAKE) flat-timing FLAT_WORK=$(ANAL_CASES)/flat FLAT_MODES=func \
	    FLAT_TOP_NETLIST=tests/cases/flat_skew_top.v FLAT_SLICE_NETLIST=tests/cases/flat_skew_slice.v \
	    FLAT_SDC_PREFIX=tests/cases/flat_skew_ FLAT_CLOCKS=propagated FLAT_SLICE_COUNT=2 > $(ANAL_CASES)/flat.log 2>&1
	grep -E "link_skew_slice_func_SS_ps .* fail" $(ANAL_CASES)/flat.log
	! $(ANAL_MAKE) flat-timing FLAT_WORK=$(ANAL_CASES)/flat_spef FLAT_MODES=func FLAT_CORNERS=SS \
	    FLAT_TOP_NETLIST=tests/cases/flat_skew_top.v FLAT_SLICE_NETLIST=tests/cases/flat_skew_slice.v \
	    FLAT_SDC_PREFIX=tests/cases/flat_skew_ FLAT_CLOCKS=propagated FLAT_SLICE_COUNT=2 \
	    FLAT_TOP_PARASITICS=tests/cases/flat_spef_empty FLAT_SLICE_PARASITICS=tests/cases/flat_spef_empty \
	    > $(ANAL_CASES)/flat_spef.log 2>&1
	grep -E "12 loaded drivers without parasitics" $(ANAL_CASES)/flat_spef/func_SS.log
	LEVEL_SLICE_DB=$(LEVEL_SLICE_DB) LEVEL_SLICE_PLACED_DB=$(LEVEL_SLICE_PLACED_DB) \
	    LEVEL_TOP_DB=$(LEVEL_TOP_DB) BAD_DIR=$(ANAL_CASES) $(ANAL_ROAD) tests/cases/level_bad.tcl
	! $(ANAL_MAKE) vt-share LEVEL_SLICE_DB=$(ANAL_CASES)/slice_bad.odb \
	    LEVEL_TOP_DB=$(ANAL_CASES)/top_bad.odb > $(ANAL_CASES)/vt.log 2>&1
	grep -E "slvt_share_slice_pct .* fail" $(ANAL_CASES)/vt.log
	! $(ANAL_MAKE) utilization-channels LEVEL_SLICE_DB=$(ANAL_CASES)/slice_bad.odb \
	    LEVEL_SLICE_PLACED_DB=$(ANAL_CASES)/slice_placed_bad.odb \
	    LEVEL_TOP_DB=$(ANAL_CASES)/top_bad.odb > $(ANAL_CASES)/utilization.log 2>&1
	grep -E "utilization_slice_pct .* fail" $(ANAL_CASES)/utilization.log
	grep -E "channel_u_slice_3_u_slice_4_um .* fail" $(ANAL_CASES)/utilization.log
	python3 scripts/ir_sum.py tests/cases/ir_slice_report.json tests/cases/ir_top_report.json
	! python3 scripts/ir_sum.py tests/cases/ir_slice_report.json tests/cases/ir_top_over_report.json \
	    > $(ANAL_CASES)/ir.log 2>&1
	grep -E "drop_VDD_pct .* fail" $(ANAL_CASES)/ir.log
	! tclsh scripts/ir_modes_judge.tcl tests/cases/ir_modes_over func > $(ANAL_CASES)/ir_modes.log 2>&1
	grep -E "drop_func_VDD_sum_pct .* fail" $(ANAL_CASES)/ir_modes.log
	grep -E "drop_func_VSS_slice_pct .* fail" $(ANAL_CASES)/ir_modes.log
