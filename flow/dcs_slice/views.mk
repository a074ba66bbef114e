# ----------------------------------------------------------------------
# views.mk
# Abstract and timing views of the slice
# ----------------------------------------------------------------------

.PHONY: views-slice views-eco-slice

SLICE_VIEW_CORNERS = slow fast typ

# The flow's corners are slow and fast. The typical list is built like
# the fast one, and ORFS expands it, since the platform defines it.
SLICE_TYP_LIBS = $$(TC_NLDM_LIB_FILES) $$(filter-out $$(RVT_SEQ_SLOW),$$(ADDITIONAL_LIBS)) \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# Views come from a routed slice with its extracted parasitics, one
# session a corner, from the slice constraints without a driving cell.
# $(1) is the results folder, $(2) the flow call of its variant.
define slice_views
$(1)/dcs_slice.lef: $(1)/6_final.gds flow/dcs_slice/views.tcl
	$(2) run RUN_SCRIPT=$(CURDIR)/flow/dcs_slice/views.tcl VIEWS_DB=$(1)/6_final.odb \
	    VIEWS_SPEF=$(1)/6_final.spef RUN_LOG_NAME_STEM=7_views_lef VIEWS_LEF=$$@

$(1)/dcs_slice_%.lib: $(1)/6_final.gds flow/dcs_slice/views.tcl constraints/dcs_slice.sdc
	$(2) run RUN_SCRIPT=$(CURDIR)/flow/dcs_slice/views.tcl VIEWS_DB=$(1)/6_final.odb \
	    VIEWS_SPEF=$(1)/6_final.spef RUN_LOG_NAME_STEM=7_views_$$* CORNERS=$$* VIEWS_CORNER=$$* \
	    VIEWS_SDC=$(CURDIR)/constraints/dcs_slice.sdc TYP_LIB_FILES='$(SLICE_TYP_LIBS)'
endef

$(eval $(call slice_views,$(SLICE_OUT),$(SLICE_ORFS)))
$(eval $(call slice_views,$(SLICE_ECO_OUT),$(SLICE_ECO_ORFS)))

views-slice: $(SLICE_OUT)/dcs_slice.lef \
             $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_OUT)/dcs_slice_$(corner).lib)

views-eco-slice: $(SLICE_ECO_OUT)/dcs_slice.lef \
                 $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_ECO_OUT)/dcs_slice_$(corner).lib)
