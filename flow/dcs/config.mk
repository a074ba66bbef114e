# ----------------------------------------------------------------------
# config.mk
# Flow settings of the top level dcs
# ----------------------------------------------------------------------

TOP_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_DIR)/../..)

export DESIGN_NAME     = dcs
export DESIGN_NICKNAME = dcs
export PLATFORM        = asap7

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# dcs_slice is hardened, so synthesis keeps it a black box. Its RTL and
# the macros behind it are read only to elaborate its ports.
TOP_RTL ?= $(PROJECT_ROOT)/rtl/dcs_pkg.sv \
           $(filter-out $(PROJECT_ROOT)/rtl/dcs_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

export VERILOG_FILES          = $(TOP_RTL)
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_BLACKBOXES       = dcs_slice
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/synth.tcl
export SDC_FILE               = $(PROJECT_ROOT)/constraints/dcs.sdc
export TOP_SDC               := $(PROJECT_ROOT)/constraints/dcs.sdc

# ----------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------

# LEF and one Liberty view per corner, each written in a session of its
# own from the placed slice
DCS_SLICE_VIEWS      ?= $(PROJECT_ROOT)/build/dcs_slice/results/asap7/dcs_slice/base
export DCS_SLICE_LEF  = $(DCS_SLICE_VIEWS)/dcs_slice.lef
DCS_SLICE_SLOW        = $(wildcard $(DCS_SLICE_VIEWS)/dcs_slice_slow.lib)
DCS_SLICE_FAST        = $(wildcard $(DCS_SLICE_VIEWS)/dcs_slice_fast.lib)

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

MACRO_NAMES  = fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64
MACRO_LIBS   = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
RVT_SEQ_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
RVT_SEQ_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

# Synthesis reads LIB_FILES, the later stages the corner lists, so the
# slice's views reach only the layout stages.
export ADDITIONAL_LEFS = $(DCS_SLICE_LEF)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(RVT_SEQ_SLOW)

# LVT is the main flavour and gives the flops and clock buffers, SLVT
# serves the critical paths.
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RVT_SEQ_SLOW) $(DCS_SLICE_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RVT_SEQ_FAST) $(DCS_SLICE_FAST)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS  = 943
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export POST_SYNTH_TCL          = $(TOP_DIR)/report.tcl

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Die and core follow the slice outline (setup.tcl).
TOP_SETUP        = DCS_SLICE_LEF=$(DCS_SLICE_LEF) tclsh $(TOP_DIR)/setup.tcl
export DIE_AREA  = $(shell $(TOP_SETUP) die_area 2>/dev/null)
export CORE_AREA = $(shell $(TOP_SETUP) core_area 2>/dev/null)

# floorplan.tcl places the slices, pins and fences as the footprint
# script, so the stock pin placer stays idle.
export FOOTPRINT_TCL         = $(TOP_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(TOP_DIR)/scan.tcl
export PDN_TCL               = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL          = $(TOP_DIR)/bumps.tcl
export LAYER_PARASITICS_FILE = $(TOP_DIR)/setup.tcl

# Rows end at the slice halo already.
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54

# Yosys buffers each port that another port drives inside a kept module
# (the link stages' response outputs). Placement rebuilds what is needed.
export REMOVE_ABC_BUFFERS = 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The top's cells fill a few percent of the strip. The fences set where
# the link stages and the cluster go, and routability comes from the
# strip's height, which global routing confirms.
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0

# Timing-driven global placement stopped with a segmentation fault in
# its first virtual repair once the top's flops were scan flops. The
# top's paths are short against its fences, and repair after placement
# and after the tree does the rest.
export GPL_TIMING_DRIVEN      = 0
export POST_GLOBAL_PLACE_TCL  = $(TOP_DIR)/place.tcl
export PRE_RESIZE_TCL         = $(TOP_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_DIR)/report.tcl
export SETUP_SLACK_MARGIN     = 20
export SKIP_REPORT_METRICS    = 1

# Repair aims 20% under the slew and load limits, as in the slice, since
# the extracted wires of the strip come out longer than the estimates.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

# ----------------------------------------------------------------------
# Clock tree and later stages
# ----------------------------------------------------------------------

# clock_pre.tcl builds the trunk to one tap a slice, where the slice's
# clock pin hangs, and a delay line behind each tap to the local trees
# of the top's registers (implementation plan, section 9).
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 25
export CLOCK_LEAF_SPAN_UM     = 30
export CLOCK_WIRE_LAYER       = M6
export CLOCK_TRUNK_BUFFER     = BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_Y_UM       = 20
export CLOCK_TRUNK_STEP_UM    = 200
export CLOCK_DELAY_BUFFER     = BUFx12_ASAP7_75t_L
export CLOCK_DELAY_STAGES     = 5
export CLOCK_ROUTING_LAYERS   = M6-M7
export PRE_CTS_TCL            = $(TOP_DIR)/clock_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_DIR)/clock.tcl
export HOLD_SLACK_MARGIN      = 10

# The repair after global routing kept iterating on the HBM ports' paths,
# which no cell change can reach, and was stopped after 1,150 passes
# (t08). Global routing therefore routes only; the scripted ECO on the
# routed database repairs with the extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1

# Hold alone is repaired after global routing (route.tcl).
export POST_GLOBAL_ROUTE_TCL   = $(TOP_DIR)/route.tcl

# ----------------------------------------------------------------------
# Final report and layout
# ----------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final.tcl
export ADDITIONAL_GDS       = $(DCS_SLICE_VIEWS)/6_final.gds

# The macros' LEFs are read for the slice, whose GDS holds them as
# empty cells; the register file has no GDS of its own.
export GDS_ALLOW_EMPTY      = fake.*
