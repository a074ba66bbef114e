# ----------------------------------------------------------------------
# sim.mk
# Netlist simulations of dcs and dcs_slice
# ----------------------------------------------------------------------

.PHONY: sims reset-x mbist-netlist mbist-netlist-case mbist-table scan-shift scan-shift-cases sim-force

sims: reset-x mbist-netlist scan-shift

# ----------------------------------------------------------------------
# Netlists and cell models
# ----------------------------------------------------------------------

# The synthesized netlists serve until the routed ones (6_final.v) exist.
# SIM_SLICE_SED and SIM_TOP_SED name a script of tests/cases that spoils
# the netlist before the run.
SIM_SLICE_NETLIST ?= $(CURDIR)/build/dcs_slice/results/asap7/dcs_slice/r2/1_synth.v
SIM_TOP_NETLIST   ?= $(CURDIR)/build/dcs/results/asap7/dcs/base/1_synth.v
SIM_SLICE_SED     ?=
SIM_TOP_SED       ?=
SIM_WORK          ?= $(CURDIR)/build/sims
SIM_TIME_LIMIT    ?= 1800
SIM_JOBS          ?= 4
SIM_DIR            = $(CURDIR)/tests/sim

# Each simulation keeps its own copies, checked on every run. A copy
# keeps its time while its content stays, so a simulation is built
# again only when a netlist changes.
$(SIM_WORK)/%/dcs_slice.v: sim-force
	$(SIM_DIR)/prepare_netlist.sh $(SIM_SLICE_NETLIST) "$(SIM_SLICE_SED)" $@

$(SIM_WORK)/%/dcs.v: sim-force
	$(SIM_DIR)/prepare_netlist.sh $(SIM_TOP_NETLIST) "$(SIM_TOP_SED)" $@

sim-force:

# The kit has Verilog models for RVT only. The L and SL gates are the
# same functions, so they are made from them by name; the R copy is the
# kit's own, for the cells that a flavour swap put in R
# (flow/dcs_slice/swap_plan.txt).
SIM_KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_KIT_COMB  = $(foreach group,AO OA INVBUF SIMPLE,$(SIM_KIT_CELLS)/asap7sc7p5t_$(group)_RVT_TT_201020.v)
SIM_KIT_SEQ   = $(SIM_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_COMB      = $(SIM_WORK)/cells/asap7_comb_L.v $(SIM_WORK)/cells/asap7_comb_SL.v $(SIM_WORK)/cells/asap7_comb_R.v
SIM_MACROS    = $(sort $(wildcard $(CURDIR)/tb/macros/*.sv))

$(SIM_WORK)/cells/asap7_comb_%.v: $(SIM_KIT_COMB)
	mkdir -p $(@D)
	cat $(SIM_KIT_COMB) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# ----------------------------------------------------------------------
# Build and judge
# ----------------------------------------------------------------------

# Verilator build of one bench: $(1) top module, $(2) folder, $(3) sources
define sim_verilate
	mkdir -p $(2)
	verilator --binary --timing -O1 -j $(SIM_JOBS) --x-initial unique --x-assign unique \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -I$(SIM_DIR) \
	    --top-module $(1) -Mdir $(2)/obj $(3) > $(2)/build.log 2>&1 \
	    || { grep -A3 '%Error' $(2)/build.log | head -30; tail -5 $(2)/build.log; exit 1; }
endef

# One run: $(1) log, $(2) command, $(3) name on the PASS line. A run
# passes only on that line, so a time-out, a crash or a log without it
# fails.
define sim_judge
	status=0; timeout $(SIM_TIME_LIMIT) $(2) > $(1) 2>&1 || status=$$?; \
	grep -E '^(NOTE|ERROR|FIGURE|MBIST_STAT|MBIST_ID|CHAIN|[A-Z-]+ (PASS|FAIL))' $(1) | head -90; \
	if [ $$status -eq 124 ]; then echo "ERROR time-out after $(SIM_TIME_LIMIT) s"; fi; \
	test $$status -eq 0 && grep -q '^$(3) PASS' $(1)
endef

# ----------------------------------------------------------------------
# reset-x: Icarus, four-state, top with eight slices
# ----------------------------------------------------------------------

RESET_X_WORK    = $(SIM_WORK)/reset_x
RESET_X_SOURCES = $(SIM_DIR)/asap7_cell_models.v $(SIM_COMB) $(SIM_KIT_SEQ) $(SIM_DIR)/asap7_icg_flavours.v $(SIM_MACROS) \
                  $(RESET_X_WORK)/netlists/dcs_slice.v $(RESET_X_WORK)/netlists/dcs.v \
                  $(SIM_DIR)/reset_x_tb.sv

$(RESET_X_WORK)/reset_x_tb.vvp: $(RESET_X_SOURCES) $(SIM_DIR)/dcs_ports.svh
	mkdir -p $(@D)
	iverilog -g2012 -I$(SIM_DIR) -s reset_x_tb -o $@ $(RESET_X_SOURCES) > $(@D)/compile.log 2>&1 \
	    || { grep -v 'Timing checks are not supported\|ifnone with an edge' $(@D)/compile.log | tail -20; exit 1; }

# Flip-flops start unknown, as Icarus has them. The macros start with
# random known bits, as memory arrays power up, because the map check
# after reset reads them and decides on what it finds.
reset-x: $(RESET_X_WORK)/reset_x_tb.vvp
	$(call sim_judge,$(RESET_X_WORK)/run.log,vvp -n $< +macro_init=random +macro_seed=1,RESET-X)

# ----------------------------------------------------------------------
# mbist-netlist: Verilator, top with eight slices, through the TAP
# ----------------------------------------------------------------------

# The macros power up with random contents. A clean run must pass with
# no fail flag, then each macro in turn gets data bit 0 held at 1 and
# exactly its own flag must read back through the TAP. The flags and
# instance paths come from the RTL (scripts/mbist_macros.py); flat
# netlists name a wrapper with slashes. MBIST_FLAGS picks a few flags
# for a quicker run.
MBIST_WORK    = $(SIM_WORK)/mbist
MBIST_SEED   ?= 1
MBIST_FLAGS  ?= all
MBIST_JOBS   ?= 4
MBIST_TABLE   = $(MBIST_WORK)/macros.txt
MBIST_FORM    = $(if $(shell grep -l -m1 '/u_macro ' $(SIM_SLICE_NETLIST) 2>/dev/null),flat,rtl)
MBIST_SOURCES = $(SIM_DIR)/asap7_cell_models.v $(SIM_DIR)/asap7_icg_models.v $(SIM_COMB) $(SIM_MACROS) \
                $(MBIST_WORK)/netlists/dcs_slice.v $(MBIST_WORK)/netlists/dcs.v \
                $(SIM_DIR)/mbist_netlist_tb.sv

$(MBIST_WORK)/obj/Vmbist_netlist_tb: $(MBIST_SOURCES) $(SIM_DIR)/dcs_ports.svh
	$(call sim_verilate,mbist_netlist_tb,$(MBIST_WORK),$(MBIST_SOURCES))

$(MBIST_TABLE): scripts/mbist_macros.py $(wildcard rtl/*.sv)
	mkdir -p $(@D)
	python3 scripts/mbist_macros.py --faults > $@.new
	mv $@.new $@

mbist-netlist: $(MBIST_WORK)/obj/Vmbist_netlist_tb $(MBIST_TABLE)
	$(SIM_DIR)/mbist_macros.sh $(MBIST_TABLE) $(MBIST_FORM) "$(MBIST_FLAGS)" $(MBIST_JOBS) $(SIM_TIME_LIMIT) \
	    $(MBIST_WORK)/runs $< +verilator+rand+reset+2 +verilator+seed+$(MBIST_SEED)

# A list with two paths swapped must fail both runs on the flag read out.
mbist-netlist-case: $(MBIST_WORK)/obj/Vmbist_netlist_tb
	! $(SIM_DIR)/mbist_macros.sh tests/cases/mbist_macros_swapped.txt $(MBIST_FORM) "18 19" 2 $(SIM_TIME_LIMIT) \
	    $(MBIST_WORK)/case $< +verilator+rand+reset+2 +verilator+seed+$(MBIST_SEED) > $(MBIST_WORK)/case.log
	grep -E "^MBIST-RUN 18 .* read 19 .* fail" $(MBIST_WORK)/case.log
	grep -E "^MBIST-RUN 19 .* read 18 .* fail" $(MBIST_WORK)/case.log

# The table in the interface document must match the RTL, and the check
# must refuse a table with two rows swapped and RTL with two banks swapped.
MBIST_TABLE_CASE = $(MBIST_WORK)/rtl_swapped

mbist-table:
	mkdir -p $(MBIST_WORK)
	python3 scripts/mbist_macros.py --check doc/interface.rst
	! python3 scripts/mbist_macros.py --check tests/cases/mbist_table_swapped.rst > $(MBIST_WORK)/table_case.log
	grep -q '^ERROR table row 5:' $(MBIST_WORK)/table_case.log
	rm -rf $(MBIST_TABLE_CASE)
	mkdir -p $(MBIST_TABLE_CASE)
	cp rtl/*.sv $(MBIST_TABLE_CASE)
	sed -i -f tests/cases/mbist_banks_swapped.sed $(MBIST_TABLE_CASE)/dcs_slice.sv
	! cmp -s rtl/dcs_slice.sv $(MBIST_TABLE_CASE)/dcs_slice.sv
	! python3 scripts/mbist_macros.py --rtl $(MBIST_TABLE_CASE) --check doc/interface.rst > $(MBIST_WORK)/rtl_case.log
	grep -q '^ERROR table row 4:' $(MBIST_WORK)/rtl_case.log

# ----------------------------------------------------------------------
# scan-shift: Verilator, stitched top with eight slices
# ----------------------------------------------------------------------

# The chain descriptions are traced through the two netlists under
# simulation by the same script that writes them for the hand-off, and
# the bench checks every chain against them: its ports, its length and
# inversion, and where the slice segment starts and ends.
SCAN_WORK         = $(SIM_WORK)/scan
SCAN_CHAINS       ?= $(SCAN_WORK)/dcs_scan_chains.txt
SCAN_SLICE_CHAINS ?= $(SCAN_WORK)/dcs_slice_scan_chains.txt
SCAN_SOURCES = $(SIM_DIR)/asap7_cell_models.v $(SIM_DIR)/asap7_icg_models.v $(SIM_COMB) $(SIM_MACROS) \
               $(SCAN_WORK)/netlists/dcs_slice.v $(SCAN_WORK)/netlists/dcs.v \
               $(SIM_DIR)/scan_shift_tb.sv
SCAN_RUN     = $(SCAN_WORK)/obj/Vscan_shift_tb

$(SCAN_WORK)/dcs_scan_chains.txt: $(SCAN_WORK)/netlists/dcs_slice.v $(SCAN_WORK)/netlists/dcs.v scripts/scan_chains.py
	python3 scripts/scan_chains.py --slice-netlist $(SIM_SLICE_NETLIST) --top-netlist $(SIM_TOP_NETLIST) \
	    --slice-out $(SCAN_WORK)/dcs_slice_scan_chains.txt --top-out $@ > $(SCAN_WORK)/chains.log \
	    || { tail -3 $(SCAN_WORK)/chains.log; exit 1; }

$(SCAN_WORK)/dcs_slice_scan_chains.txt: $(SCAN_WORK)/dcs_scan_chains.txt

$(SCAN_WORK)/obj/Vscan_shift_tb: $(SCAN_SOURCES) $(SIM_DIR)/dcs_ports.svh
	$(call sim_verilate,scan_shift_tb,$(SCAN_WORK),$(SCAN_SOURCES))

scan-shift: $(SCAN_CHAINS) $(SCAN_SLICE_CHAINS) $(SCAN_RUN)
	$(call sim_judge,$(SCAN_WORK)/run.log,$(SCAN_RUN) +chains=$(SCAN_CHAINS) +slice_chains=$(SCAN_SLICE_CHAINS),SCAN-SHIFT)

# A description whose slice segment starts one flop early must fail,
# although its ports, length and inversion are right.
SCAN_SPOILED = tests/cases/scan_chains_moved_slice.sed

scan-shift-cases: $(SCAN_CHAINS) $(SCAN_SLICE_CHAINS) $(SCAN_RUN)
	sed -f $(SCAN_SPOILED) $(SCAN_CHAINS) > $(SCAN_WORK)/spoiled_chains.txt
	! cmp -s $(SCAN_CHAINS) $(SCAN_WORK)/spoiled_chains.txt
	-$(SCAN_RUN) +chains=$(SCAN_WORK)/spoiled_chains.txt +slice_chains=$(SCAN_SLICE_CHAINS) \
	    > $(SCAN_WORK)/spoiled.log 2>&1
	! grep -q '^SCAN-SHIFT PASS' $(SCAN_WORK)/spoiled.log
	grep -E '^(ERROR|FIGURE|SCAN-SHIFT)' $(SCAN_WORK)/spoiled.log
	grep -q '^ERROR chain 5 (scan_in\[5\] to scan_out\[5\]): u_slice_0 scan_in\[5\] reached after 104 flops' $(SCAN_WORK)/spoiled.log
	grep -q '^SCAN-SHIFT FAIL' $(SCAN_WORK)/spoiled.log
