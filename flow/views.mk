# HAND-OFF VIEWS
# Liberty a corner in a session each, the abstract, and the constraints of both modes as timed on the final layout.
.PHONY: route-views
VIEW_DIR = $(ROUTE_DIR)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_FILES = $(VIEW_DIR)/havel_trk.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/havel_trk_$(corner).lib) \
  $(VIEW_DIR)/havel_trk_func.sdc $(VIEW_DIR)/havel_trk_shift.sdc

$(VIEW_DIR)/havel_trk_slow_1p08V_125C.lib $(VIEW_DIR)/havel_trk.lef: flow/6_2_views.tcl $(ROUTE_DIR)/final.odb
	$(call route_stage,flow/6_2_views.tcl,6_2_views_slow)

$(VIEW_DIR)/havel_trk_typ_1p20V_25C.lib: flow/6_2_views.tcl $(ROUTE_DIR)/final.odb
	$(call route_stage,flow/6_2_views.tcl,6_2_views_typ,VIEW_CORNER=typ)

$(VIEW_DIR)/havel_trk_fast_1p32V_m40C.lib: flow/6_2_views.tcl $(ROUTE_DIR)/final.odb
	$(call route_stage,flow/6_2_views.tcl,6_2_views_fast,VIEW_CORNER=fast)

$(VIEW_DIR)/havel_trk_func.sdc: flow/6_2_views.tcl $(FUNC_SDC) $(ROUTE_DIR)/final.odb
	$(call route_stage,flow/6_2_views.tcl,6_2_sdc_func,VIEW_SDC_ONLY=1 VIEW_MODE=func)

$(VIEW_DIR)/havel_trk_shift.sdc: flow/6_2_views.tcl constraints/havel_trk_shift.sdc $(ROUTE_DIR)/final.odb
	$(call route_stage,flow/6_2_views.tcl,6_2_sdc_shift,VIEW_SDC_ONLY=1 VIEW_MODE=shift FLOW_SDC=$(abspath constraints/havel_trk_shift.sdc))

route-views: $(ROUTE_DIR)/final.gds $(VIEW_FILES)
	@ls -l $(ROUTE_DIR)/final.gds $(ROUTE_DIR)/final.v $(ROUTE_DIR)/final.spef $(VIEW_FILES)
