# ----------------------------------------------------------------------
# config.mk
# Flow settings of the dcs_slice partition
# ----------------------------------------------------------------------

SLICE_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(SLICE_DIR)/../..)

export DESIGN_NAME     = dcs_slice
export DESIGN_NICKNAME = dcs_slice
export PLATFORM        = asap7

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

TOP_ONLY_RTL = dcs.sv dcs_codec.sv dcs_codec_link.sv dcs_config.sv dcs_tap.sv dcs_mbist.sv

SLICE_RTL ?= $(PROJECT_ROOT)/rtl/dcs_pkg.sv \
             $(filter-out $(addprefix $(PROJECT_ROOT)/rtl/,dcs_pkg.sv $(TOP_ONLY_RTL)), \
                          $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

export VERILOG_FILES      = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/dcs_slice.sdc
export SLICE_SDC          = $(SDC_FILE)

# Tracker depth, 48 to 64
TRACKER_LINES ?= 64
export VERILOG_TOP_PARAMS = TRACKER_LINES $(TRACKER_LINES)

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

MACRO_NAMES = fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef) \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
                         $(RVT_SEQ_SLOW)
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# LVT is the main flavour and gives the flops and clock buffers, SLVT
# serves the critical paths. The clock gate wrapper instantiates the RVT
# ICG, so the RVT sequential library comes in for that cell alone.
export ASAP7_USE_VT = LVT SLVT
RVT_SEQ_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
RVT_SEQ_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(filter-out $(RVT_SEQ_SLOW),$(ADDITIONAL_LIBS)) $(RVT_SEQ_FAST)

export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS  = 943
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export POST_SYNTH_TCL          = $(SLICE_DIR)/report.tcl

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Outline in um, one for all eight instances: cells of the scan netlist
# and macros fill 53% of the core, and eight slices over the top strip
# make a die of about 8:1. The width is a multiple of 0.432 um (sites
# and M5 tracks), the height a whole number of rows.
SLICE_WIDTH  ?= 195.264
SLICE_HEIGHT ?= 167.940
SLICE_MARGIN ?= 1.080

export DIE_AREA  = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = $(shell python3 -c "print($(SLICE_MARGIN), $(SLICE_MARGIN), \
                     round($(SLICE_WIDTH) - $(SLICE_MARGIN), 3), round($(SLICE_HEIGHT) - $(SLICE_MARGIN), 3))")

export FOOTPRINT_TCL      = $(SLICE_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/scan.tcl
export PDN_TCL            = $(SLICE_DIR)/pdn.tcl

# Rows stop this far from every macro edge.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export PLACE_DENSITY          = 0.55

# Global routing of the placed slice found no overflow (36% of the
# tracks in use), so global placement runs without its routability loop
# and global routing judges congestion.
export GPL_ROUTABILITY_DRIVEN = 0
export LAYER_PARASITICS_FILE  = $(SLICE_DIR)/setup.tcl
export POST_GLOBAL_PLACE_TCL  = $(SLICE_DIR)/stitch.tcl
export POST_RESIZE_TCL        = $(SLICE_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL  = $(SLICE_DIR)/report.tcl
export SETUP_SLACK_MARGIN     = 20

# The s18 sign-off run found 49 (SS) to 63 (FF) pins over the 320 ps
# slew limit, worst 392.9 ps at FF on the return buffer's bank read
# data, after the flow's repair had passed them: the repair aims 20%
# under each limit.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export TNS_END_PERCENT        = 100

# The stage reports of the project's own scripts replace the stock
# metrics, which took minutes a stage once the clock gates were cloned.
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------
# Clock tree and later stages
# ----------------------------------------------------------------------

# A BUFx12 tree with its wires estimated on M5 (setup.tcl)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL            = $(SLICE_DIR)/clock_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_DIR)/clock.tcl
export HOLD_SLACK_MARGIN      = 10

# The clock gates are RVT cells, and the filler step needs fillers of
# their threshold too. The platform adds those of the other flavours.
FILL_NAMES = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach cell,$(FILL_NAMES),$(cell)_ASAP7_75t_L $(cell)_ASAP7_75t_R)
export PRE_GLOBAL_ROUTE_TCL   = $(SLICE_DIR)/route.tcl
