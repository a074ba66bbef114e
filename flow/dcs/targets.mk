# ----------------------------------------------------------------------
# targets.mk
# Top level flow, included by the root Makefile
# ----------------------------------------------------------------------

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top eco-top window-top window-cases clock-plan-top timing-top early-top pictures clean-top

TOP_VARIANT  ?= base
TOP_WORK      = $(CURDIR)/build/dcs
TOP_OUT       = $(TOP_WORK)/results/asap7/dcs/$(TOP_VARIANT)
TOP_THREADS  ?= $(NUM_CORES)
TOP_SOURCES   = $(sort $(wildcard $(CURDIR)/rtl/*.sv))
TOP_SETTINGS  = flow/dcs/config.mk flow/dcs/setup.tcl $(wildcard flow/common/*.tcl)

# Views of the placed slice, as the top reads them
DCS_SLICE_VIEWS ?= $(CURDIR)/build/dcs_slice/results/asap7/dcs_slice/base
TOP_SLICE_VIEWS  = $(addprefix $(DCS_SLICE_VIEWS)/,dcs_slice.lef dcs_slice_slow.lib dcs_slice_fast.lib)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/dcs/config.mk \
           WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_THREADS) \
           DCS_SLICE_VIEWS=$(DCS_SLICE_VIEWS) $(TOP_OVERRIDES)

# Synthesis keeps the slice a black box, so it needs no slice views.
$(TOP_OUT)/1_2_yosys.v: $(TOP_SOURCES) flow/dcs/synth.tcl
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)' $@
	cp $(TOP_OUT)/1_2_yosys.v $(TOP_OUT)/1_synth.v

$(TOP_OUT)/1_synth.odb: $(TOP_OUT)/1_2_yosys.v constraints/dcs.sdc $(TOP_SLICE_VIEWS)
	cp constraints/dcs.sdc $(TOP_OUT)/1_2_yosys.sdc
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE_SYNTH)' do-1_synth

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/1_synth.odb $(TOP_SETTINGS) \
                            flow/dcs/floorplan.tcl flow/dcs/pdn.tcl flow/dcs/bumps.tcl flow/dcs/scan.tcl
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-floorplan

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/2_floorplan.odb flow/dcs/place.tcl flow/dcs/report.tcl \
                        flow/dcs/stitch.tcl flow/dcs/resize.tcl $(DCS_SLICE_VIEWS)/scan_chains.txt
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' \
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/3_place.odb flow/dcs/clock_pre.tcl flow/dcs/clock.tcl flow/common/clock.tcl
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-cts

$(TOP_OUT)/5_route.odb: $(TOP_OUT)/4_cts.odb flow/dcs/route.tcl
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-route

$(TOP_OUT)/6_final.gds: $(TOP_OUT)/5_route.odb flow/dcs/final.tcl $(DCS_SLICE_VIEWS)/6_final.gds
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-finish
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE_LAYOUT)' do-gds

# Repair on the routed top (flow/common/eco.tcl), as on the slice: a
# variant of its own with sign-off's extraction read at the slow, fast
# and typical corners, its changed nets routed again and the rows
# filled, then the final stage. As on the slice, the repair reads the
# func mode's constraints, which hold scan_en and scan_mode at 0.
TOP_ECO_VARIANT ?= $(TOP_VARIANT)_eco
TOP_ECO_OUT     = $(TOP_WORK)/results/asap7/dcs/$(TOP_ECO_VARIANT)
TOP_ECO_ORFS    = $(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) DONT_USE_CELLS='$(DONT_USE_LAYOUT)'
TOP_TYP_LIBS    = $(ASAP7_TYP_LIBS) \
                  $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64,$(ASAP7_NLDM)/$(macro).lib) \
                  $(DCS_SLICE_VIEWS)/dcs_slice_typ.lib

TOP_ECO_PARASITICS = $(TOP_WORK)/eco_parasitics/$(TOP_VARIANT)

$(TOP_ECO_PARASITICS)/parasitics/SS.spef: $(TOP_OUT)/6_final.gds
	signoff run signoff/dcs.toml --only parasitics -D variant=$(TOP_VARIANT) \
	    -D slice_variant=$(notdir $(DCS_SLICE_VIEWS)) --out $(TOP_ECO_PARASITICS)
	test -s $@ -a -s $(@D)/TT.spef -a -s $(@D)/FF.spef

# The slices' input pins, timed one corner a session on sign-off's
# extraction (flow/dcs/window.tcl): the unchanged layout at SS and FF,
# then each candidate edit on the pins that no hold buffer removal
# serves, and the plan that the ECO applies (scripts/port_window.py).
TOP_WINDOW      = $(TOP_ECO_PARASITICS)/window

# TOP_TRUNK_PLAN names plan lines that swap trunk buffers to level the
# slices' clock pin arrivals (flow/dcs/trunk_plan.txt, doc/plan.rst
# section 9.10). The window sessions apply them before they read the
# constraints, and the ECO applies them ahead of the window plan.
TOP_TRUNK_PLAN ?=

# WINDOW_EXTRA appends candidates, so that an earlier round keeps its
# list and numbering.
WINDOW_EXTRA ?=
WINDOW_CANDIDATES ?= BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL \
                     swap:BUFx2_ASAP7_75t_SL swap:BUFx2_ASAP7_75t_SL+HB1xp67_ASAP7_75t_SL \
                     swap:BUFx2_ASAP7_75t_SL+HB2xp67_ASAP7_75t_SL swap:HB2xp67_ASAP7_75t_SL \
                     swap:HB3xp67_ASAP7_75t_SL swap:BUFx3_ASAP7_75t_L swap:BUFx4f_ASAP7_75t_L \
                     swap:BUFx4f_ASAP7_75t_SL swap:BUFx6f_ASAP7_75t_L \
                     cut cut+swap:BUFx2_ASAP7_75t_L cut+swap:HB1xp67_ASAP7_75t_SL cut+swap:BUFx4f_ASAP7_75t_SL \
                     swap:BUFx6f_ASAP7_75t_SL swap:BUFx8_ASAP7_75t_SL swap:BUFx12f_ASAP7_75t_SL $(WINDOW_EXTRA)
WINDOW_TABLES   = $(foreach index,$(shell seq 1 $(words $(WINDOW_CANDIDATES))),$(foreach corner,SS FF,$(TOP_WINDOW)/candidate_$(index)_$(corner).tsv))
WINDOW_ROAD     = openroad -no_init -no_splash -exit -threads 2
window_view     = $(DCS_SLICE_VIEWS)/dcs_slice_$(if $(filter SS,$(1)),slow,fast).lib
window_session  = WINDOW_CORNER=$(1) WINDOW_DB=$(TOP_OUT)/6_final.odb WINDOW_PRE='$(abspath $(TOP_TRUNK_PLAN))' \
                  WINDOW_SPEF=$(TOP_ECO_PARASITICS)/parasitics/$(1).spef WINDOW_VIEW=$(call window_view,$(1)) \
                  WINDOW_SDC=$(CURDIR)/constraints/dcs_func.sdc WINDOW_SEQ_DIR=$(TIMING_LIBERTY)

# The sequential libraries with unconditional clock-gate arcs come from
# flow/analysis.mk, which is read after this file.
$(TOP_WINDOW)/liberty.done: $(TOP_ECO_PARASITICS)/parasitics/SS.spef
	$(ANAL_MAKE) $(TIMING_SEQ)
	mkdir -p $(@D)
	touch $@

$(TOP_WINDOW)/base_%.tsv: $(TOP_WINDOW)/liberty.done flow/dcs/window.tcl $(TOP_TRUNK_PLAN)
	$(call window_session,$*) WINDOW_OUT=$@.part $(WINDOW_ROAD) flow/dcs/window.tcl > $(@:.tsv=.log) 2>&1
	mv $@.part $@

# TOP_WINDOW_FLAT names a folder of flat timing's pin tables of the
# same databases (make flat-timing FLAT_PIN_DIR=..., func at SS and FF),
# whose figures the plan then meets in place of the top's own.
TOP_WINDOW_FLAT ?=
window_flat_tables = $(if $(TOP_WINDOW_FLAT),$(TOP_WINDOW_FLAT)/func_SS.tsv $(TOP_WINDOW_FLAT)/func_FF.tsv)
window_flat        = $(if $(TOP_WINDOW_FLAT),--flat $(window_flat_tables))

$(TOP_WINDOW)/pins.txt: $(TOP_WINDOW)/base_SS.tsv $(TOP_WINDOW)/base_FF.tsv scripts/port_window.py $(window_flat_tables)
	python3 scripts/port_window.py pins $(TOP_WINDOW)/base_SS.tsv $(TOP_WINDOW)/base_FF.tsv $@ $(window_flat)

$(TOP_WINDOW)/candidate_%.tsv: $(TOP_WINDOW)/pins.txt
	$(call window_session,$(lastword $(subst _, ,$*))) WINDOW_OUT=$@.part \
	    WINDOW_EDIT='$(word $(firstword $(subst _, ,$*)),$(WINDOW_CANDIDATES))' WINDOW_PINS="$$(cat $<)" \
	    $(WINDOW_ROAD) flow/dcs/window.tcl > $(@:.tsv=.log) 2>&1
	mv $@.part $@

$(TOP_WINDOW)/plan.txt: $(WINDOW_TABLES) $(window_flat_tables)
	python3 scripts/port_window.py plan $(TOP_WINDOW)/base_SS.tsv $(TOP_WINDOW)/base_FF.tsv $@ $(window_flat) $(WINDOW_TABLES)

window-top: $(TOP_WINDOW)/plan.txt

# An empty candidate table passes only where its session's log ends with
# the session's closing line; this one's log stops on an error.
window-cases:
	mkdir -p build/ci
	! python3 -c 'import sys; sys.path.insert(0, "scripts"); import port_window; port_window.read_candidates(sys.argv[1:])' \
	    tests/cases/window_empty/candidate_14_SS.tsv > build/ci/window_empty.log 2>&1
	grep -q "does not show the session's end" build/ci/window_empty.log

# The top's register groups behind each tap, timed at SS alone, with
# the number of tree buffers that brings each group's mean to its
# slice's registers (flow/dcs/clock_plan.tcl). TOP_SLICE_MEAN is the
# slice's mean register latency at SS from its sign-off run (s23). An
# ECO with TOP_ECO_PLAN naming this plan also repairs the top's own hold
# paths (TOP_ECO_HOLD=1), and leaves the slices' input pins to the
# window plan of the next round. It splits no leaf net (TOP_ECO_SLEW),
# since a split hangs the leaf's sinks one stage deeper.
TOP_CLOCK_PLAN  = $(TOP_ECO_PARASITICS)/clock_plan.txt
TOP_SLICE_MEAN ?= 335.0
TOP_ECO_PLAN   ?= $(TOP_WINDOW)/plan.txt
TOP_ECO_HOLD   ?= 0
TOP_ECO_SLEW   ?= 60
# TOP_ECO_TCL names a script of supply shapes that the ECO adds first
# (flow/dcs/straps.tcl: M7 straps over the slices, s31).
TOP_ECO_TCL    ?=

$(TOP_CLOCK_PLAN): $(TOP_WINDOW)/liberty.done flow/dcs/clock_plan.tcl
	CLOCK_PLAN_DB=$(TOP_OUT)/6_final.odb CLOCK_PLAN_SPEF=$(TOP_ECO_PARASITICS)/parasitics/SS.spef \
	CLOCK_PLAN_VIEW=$(DCS_SLICE_VIEWS)/dcs_slice_slow.lib CLOCK_PLAN_SDC=$(CURDIR)/constraints/dcs_func.sdc \
	CLOCK_PLAN_SEQ_DIR=$(TIMING_LIBERTY) CLOCK_PLAN_SLICE_MEAN=$(TOP_SLICE_MEAN) CLOCK_PLAN_STAGE=22.4 \
	CLOCK_PLAN_BUFFER=BUFx12_ASAP7_75t_L CLOCK_PLAN_OUT=$@.part \
	    openroad -no_init -no_splash -exit -threads 2 flow/dcs/clock_plan.tcl > $(@:.txt=.log) 2>&1
	mv $@.part $@

clock-plan-top: $(TOP_CLOCK_PLAN)

$(TOP_ECO_OUT)/6_0_eco.odb: $(TOP_OUT)/6_final.gds $(TOP_ECO_PARASITICS)/parasitics/SS.spef flow/common/eco.tcl \
                            constraints/dcs.sdc $(TOP_ECO_PLAN) $(TOP_TRUNK_PLAN) $(TOP_ECO_TCL)
	mkdir -p $(TOP_ECO_OUT)
	cp $(TOP_OUT)/1_synth.v $(TOP_OUT)/scan_chains.txt $(TOP_ECO_OUT)/
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    CORNERS='slow fast typ' TYP_LIB_FILES='$(TOP_TYP_LIBS)' \
	    ECO_DB=$(TOP_OUT)/6_final.odb ECO_SPEF_DIR=$(TOP_ECO_PARASITICS)/parasitics \
	    ECO_SDC=$(CURDIR)/constraints/dcs_func.sdc \
	    ECO_CLOCK_SLEW=$(TOP_ECO_SLEW) ECO_CLOCK_BUFFER=BUFx12_ASAP7_75t_L ECO_NEAR_UM=0 \
	    ECO_ENABLE_BUFFER=BUFx12f_ASAP7_75t_SL ECO_SETUP=0 ECO_HOLD=$(TOP_ECO_HOLD) ECO_HOLD_SKIP=dcs_slice \
	    ECO_PLAN='$(abspath $(TOP_TRUNK_PLAN) $(TOP_ECO_PLAN))' ECO_TCL='$(abspath $(TOP_ECO_TCL))'

# The incremental route of f7's first ECO stopped at 525 violations
# (t13), so every net is routed again from its guides, as on the slice.
# With TOP_SWAP_PLAN, the variant is the routed top with those cells in
# another threshold flavour and every wire kept (flow/common/swap.tcl).
TOP_SWAP_PLAN ?=
# TOP_ECO_ROUTE_ALL=0 routes only the nets that the ECO touched, for a
# plan of a few cells on a top that is routed clean.
TOP_ECO_ROUTE_ALL ?= 1

ifeq ($(TOP_SWAP_PLAN),)
$(TOP_ECO_OUT)/6_1_fill.odb: $(TOP_ECO_OUT)/6_0_eco.odb flow/common/eco_route.tcl
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
	    ECO_ROUTE_TRIES=3 ECO_ROUTE_ALL=$(TOP_ECO_ROUTE_ALL)
else
$(TOP_ECO_OUT)/6_1_fill.odb: $(TOP_OUT)/6_final.gds $(TOP_SWAP_PLAN) flow/common/swap.tcl
	mkdir -p $(TOP_ECO_OUT)
	cp $(TOP_OUT)/1_synth.v $(TOP_OUT)/scan_chains.txt $(TOP_ECO_OUT)/
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/swap.tcl RUN_LOG_NAME_STEM=6_0_swap \
	    SWAP_DB=$(TOP_OUT)/6_final.odb SWAP_PLAN=$(abspath $(TOP_SWAP_PLAN))
	cp $(TOP_OUT)/6_final.sdc $(TOP_ECO_OUT)/6_1_fill.sdc
endif

$(TOP_ECO_OUT)/6_final.gds: $(TOP_ECO_OUT)/6_1_fill.odb $(DCS_SLICE_VIEWS)/6_final.gds
	$(TOP_ECO_ORFS) do-6_report do-gds
	cp $(TOP_ECO_OUT)/6_1_fill.sdc $(TOP_ECO_OUT)/6_final.sdc

eco-top: $(TOP_ECO_OUT)/6_final.gds

synth-top: $(TOP_OUT)/1_2_yosys.v

floorplan-top: $(TOP_OUT)/2_floorplan.odb

place-top: $(TOP_OUT)/3_place.odb

cts-top: $(TOP_OUT)/4_cts.odb

route-top: $(TOP_OUT)/5_route.odb

final-top: $(TOP_OUT)/6_final.gds

# Placed timing in each sign-off mode. The mode files are named by
# absolute path, so that a run started in another directory reads them.
TOP_MODES = func mbist shift capture

timing-top: $(TOP_OUT)/3_place.odb
	for mode in $(TOP_MODES); do \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dcs/timing.tcl RUN_LOG_NAME_STEM=3_8_timing_$$mode \
	        TIMING_DB=$< TIMING_SDC=$(CURDIR)/constraints/dcs_$$mode.sdc TIMING_STAGE=3_place_$$mode || exit 1; \
	done

# CI holds the top's constraints to its limits on the synthesized
# netlist; TOP_EARLY=$(TOP_OUT)/3_place.odb judges the placed top, and
# TOP_EARLY_OUT keeps that run apart.
TOP_EARLY     ?= $(TOP_OUT)/1_synth.v
TOP_EARLY_OUT ?=

early-top: $(if $(filter $(TOP_OUT)/1_synth.v,$(TOP_EARLY)),$(TOP_OUT)/1_2_yosys.v)
	signoff run signoff/dcs.toml --early $(TOP_EARLY) $(if $(TOP_EARLY_OUT),--out $(TOP_EARLY_OUT))

# ----------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------

PICTURE_WORK = build/pictures
PICTURE_LEF  = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(addprefix $(PICTURE_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)
PICTURE_DEF  = openroad -no_init -no_splash -exit flow/dcs/write_def.tcl
PICTURE_DRAW = klayout -zz -r flow/common/picture.py

runs/pictures/dcs_slice_place.png: $(SLICE_OUT)/3_place.odb flow/common/picture.py
	mkdir -p $(PICTURE_WORK) $(@D)
	PICTURE_DB=$< PICTURE_DEF=$(PICTURE_WORK)/dcs_slice.def $(PICTURE_DEF)
	$(PICTURE_DRAW) -rd def=$(PICTURE_WORK)/dcs_slice.def -rd out=$@ \
	    -rd lefs="$(PICTURE_LEFS) $(addprefix $(PICTURE_LEF)/,fakeram7_64x256.lef fakeram7_256x32.lef fakeregfile_64x64.lef)"

runs/pictures/dcs_place.png: $(TOP_OUT)/3_place.odb flow/common/picture.py
	mkdir -p $(PICTURE_WORK) $(@D)
	PICTURE_DB=$< PICTURE_DEF=$(PICTURE_WORK)/dcs.def $(PICTURE_DEF)
	$(PICTURE_DRAW) -rd def=$(PICTURE_WORK)/dcs.def -rd out=$@ \
	    -rd lefs="$(PICTURE_LEFS) $(DCS_SLICE_VIEWS)/dcs_slice.lef"

# Routed layouts, metals only, from each level's GDS
runs/pictures/dcs_slice_route.png: $(SLICE_OUT)/6_final.gds flow/common/layout_picture.py
	mkdir -p $(@D)
	klayout -zz -r flow/common/layout_picture.py -rd gds=$< -rd out=$@ -rd width=1000

runs/pictures/dcs_route.png: $(TOP_OUT)/6_final.gds flow/common/layout_picture.py
	mkdir -p $(@D)
	klayout -zz -r flow/common/layout_picture.py -rd gds=$< -rd out=$@ -rd width=1600

# Slices, their macros, the top's cells and its clock nets, without
# fill or power grid
runs/pictures/dcs_top.png: $(TOP_OUT)/6_final.odb $(DCS_SLICE_VIEWS)/6_final.odb \
                           flow/common/top_shapes.py flow/common/top_picture.py
	mkdir -p $(PICTURE_WORK) $(@D)
	PICTURE_DB=$< PICTURE_SLICE_DB=$(DCS_SLICE_VIEWS)/6_final.odb PICTURE_SHAPES=$(PICTURE_WORK)/dcs_top.txt \
	    openroad -python -no_splash -exit -threads 1 flow/common/top_shapes.py
	klayout -zz -r flow/common/top_picture.py -rd shapes=$(PICTURE_WORK)/dcs_top.txt -rd out=$@ -rd width=1400 \
	    -rd caption="routed dcs $(TOP_VARIANT) on dcs_slice $(notdir $(DCS_SLICE_VIEWS))"

pictures: runs/pictures/dcs_slice_place.png runs/pictures/dcs_place.png \
          runs/pictures/dcs_slice_route.png runs/pictures/dcs_route.png runs/pictures/dcs_top.png

clean-top:
	rm -rf $(TOP_WORK)
