# ----------------------------------------------------------------------
# views.mk
# Abstract and timing views of the slice
# ----------------------------------------------------------------------

.PHONY: views-slice

SLICE_VIEW_CORNERS = slow fast typ
SLICE_VIEWS        = $(SLICE_OUT)/dcs_slice.lef \
                     $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_OUT)/dcs_slice_$(corner).lib)

# The flow's corners are slow and fast. The typical list is built like
# the fast one, and ORFS expands it, since the platform defines it.
SLICE_TYP_LIBS = $$(TC_NLDM_LIB_FILES) $$(filter-out $$(RVT_SEQ_SLOW),$$(ADDITIONAL_LIBS)) \
                 $$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# Views come from the routed slice with its extracted parasitics.
SLICE_VIEWS_RUN = $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/dcs_slice/views.tcl \
                  VIEWS_DB=$(SLICE_OUT)/6_final.odb VIEWS_SPEF=$(SLICE_OUT)/6_final.spef

$(SLICE_OUT)/dcs_slice.lef: $(SLICE_OUT)/6_final.gds flow/dcs_slice/views.tcl
	$(SLICE_VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_lef VIEWS_LEF=$@

# One session a corner, from the slice constraints without a driving cell
$(SLICE_OUT)/dcs_slice_%.lib: $(SLICE_OUT)/6_final.gds flow/dcs_slice/views.tcl constraints/dcs_slice.sdc
	$(SLICE_VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* VIEWS_CORNER=$* \
	    VIEWS_SDC=$(CURDIR)/constraints/dcs_slice.sdc TYP_LIB_FILES='$(SLICE_TYP_LIBS)'

views-slice: $(SLICE_VIEWS)
