# ----------------------------------------------------------------------
# views.mk
# Abstract and timing views of the slice
# ----------------------------------------------------------------------

.PHONY: views-slice views-eco-slice

SLICE_VIEW_CORNERS = slow fast typ

# The flow's corners are slow and fast, so the typical list is written
# out here: the platform's TT lists named on make's command line came
# out empty inside ORFS, and the typical view then had no arcs.
ASAP7_NLDM     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_TT_GROUP = AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz \
                 SEQ_%_TT_nldm_220123.lib SIMPLE_%_TT_nldm_211120.lib.gz
ASAP7_TYP_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(ASAP7_NLDM)/asap7sc7p5t_,$(subst %,$(vt),$(ASAP7_TT_GROUP)))) \
                 $(ASAP7_NLDM)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
SLICE_TYP_LIBS = $(ASAP7_TYP_LIBS) \
                 $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64,$(ASAP7_NLDM)/$(macro).lib)

# Views come from a routed slice with sign-off's extraction of it, one
# session a corner, from the slice constraints without a driving cell.
# The flow's own SPEF took other via resistances, and a top balanced to
# views other than the ones sign-off reads misses hold at the slice pins.
# $(1) is the results folder, $(2) the flow call of its variant and $(3)
# the variant.
define slice_views
$(1)/dcs_slice.lef: $(1)/6_final.gds flow/dcs_slice/views.tcl
	$(2) run RUN_SCRIPT=$(CURDIR)/flow/dcs_slice/views.tcl VIEWS_DB=$(1)/6_final.odb \
	    VIEWS_SPEF=$(1)/6_final.spef RUN_LOG_NAME_STEM=7_views_lef VIEWS_LEF=$$@

$(1)/dcs_slice_%.lib: $(1)/6_final.gds $(SLICE_WORK)/eco_parasitics/$(3)/parasitics/SS.spef \
                      flow/dcs_slice/views.tcl constraints/dcs_slice.sdc
	$(2) run RUN_SCRIPT=$(CURDIR)/flow/dcs_slice/views.tcl VIEWS_DB=$(1)/6_final.odb \
	    VIEWS_SPEF=$(SLICE_WORK)/eco_parasitics/$(3)/parasitics/SS.spef \
	    RUN_LOG_NAME_STEM=7_views_$$* CORNERS=$$* VIEWS_CORNER=$$* \
	    VIEWS_SDC=$(CURDIR)/constraints/dcs_slice.sdc TYP_LIB_FILES='$(SLICE_TYP_LIBS)'
endef

$(eval $(call slice_views,$(SLICE_OUT),$(SLICE_ORFS),$(SLICE_VARIANT)))
$(eval $(call slice_views,$(SLICE_ECO_OUT),$(SLICE_ECO_ORFS),$(SLICE_ECO_VARIANT)))

views-slice: $(SLICE_OUT)/dcs_slice.lef \
             $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_OUT)/dcs_slice_$(corner).lib)

views-eco-slice: $(SLICE_ECO_OUT)/dcs_slice.lef \
                 $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_ECO_OUT)/dcs_slice_$(corner).lib)
