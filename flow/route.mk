# CLOCK TREE, ROUTING AND HAND-OFF
# The placed database is copied in, so these stages never write into the placement results.
ROUTE_DIR = $(BUILD)/route
ROUTE_ENV = FLOW_RESULTS=$(abspath $(ROUTE_DIR)) FLOW_THREADS=4 FLOW_SDC=$(abspath $(FUNC_SDC))
ROUTE_COMMON = flow/config.tcl flow/common.tcl flow/3_0_settings.tcl $(SDC_FILES)

define route_stage
	@mkdir -p $(ROUTE_DIR)/logs
	@echo "$(2): $(1) > $(ROUTE_DIR)/logs/$(2).log"
	@$(ROUTE_ENV) $(3) $(PLACE_AND_ROUTE) $(1) > $(ROUTE_DIR)/logs/$(2).log 2>&1 || (rm -f $@; tail -20 $(ROUTE_DIR)/logs/$(2).log; exit 1)
endef

.PHONY: route-cts route-groute route-route route-eco route-final route-power

$(ROUTE_DIR)/2_place.odb: $(PNR_DIR)/2_place.odb
	@mkdir -p $(ROUTE_DIR)
	cp $< $@

$(ROUTE_DIR)/3_1_cts.odb: flow/3_1_cts.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/2_place.odb
	$(call route_stage,$<,3_1_cts)

$(ROUTE_DIR)/3_2_repair.odb: flow/3_2_repair.tcl scripts/clock_report.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/3_1_cts.odb
	$(call route_stage,$<,3_2_repair)

route-cts: $(ROUTE_DIR)/3_2_repair.odb
	@cat $(ROUTE_DIR)/reports/3_2_repair_slack.rpt $(ROUTE_DIR)/reports/3_2_repair_clocks.rpt

$(ROUTE_DIR)/4_1_groute.odb: flow/4_1_groute.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/3_2_repair.odb
	$(call route_stage,$<,4_1_groute)

route-groute: $(ROUTE_DIR)/4_1_groute.odb
	@cat $(ROUTE_DIR)/reports/4_1_groute_slack.rpt

$(ROUTE_DIR)/5_1_route.odb: flow/5_1_route.tcl scripts/clock_report.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/4_1_groute.odb
	$(call route_stage,$<,5_1_route)

route-route: $(ROUTE_DIR)/5_1_route.odb
	@cat $(ROUTE_DIR)/reports/5_1_route_slack.rpt

$(ROUTE_DIR)/5_2_eco.odb: flow/5_2_eco.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/5_1_route.odb
	$(call route_stage,$<,5_2_eco)

route-eco: $(ROUTE_DIR)/5_2_eco.odb
	@cat $(ROUTE_DIR)/reports/5_2_eco_slack.rpt

$(ROUTE_DIR)/5_3_shift_hold.odb: flow/5_3_shift_hold.tcl constraints/havel_trk_shift.sdc $(ROUTE_COMMON) $(ROUTE_DIR)/5_2_eco.odb
	$(call route_stage,$<,5_3_shift_hold)

$(ROUTE_DIR)/final.odb: flow/6_1_final.tcl scripts/clock_report.tcl scripts/lane_capture_report.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/5_3_shift_hold.odb
	$(call route_stage,$<,6_1_final)

# GDS
# The DEF is streamed with the platform's layer map, and every cell's drawn layout replaces its LEF view.
FLOW_HOME ?= /opt/orfs/flow
STREAM_TECH = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt

$(ROUTE_DIR)/final.gds: scripts/merge_gds.py $(ROUTE_DIR)/final.odb
	python3 scripts/merge_gds.py --def $(ROUTE_DIR)/final.def --lyt $(STREAM_TECH) \
	  --views $(ROUTE_DIR)/final_views.txt --out $@ > $(ROUTE_DIR)/logs/6_2_gds.log 2>&1 || (rm -f $@; cat $(ROUTE_DIR)/logs/6_2_gds.log; exit 1)
	@tail -1 $(ROUTE_DIR)/logs/6_2_gds.log

route-final: $(ROUTE_DIR)/final.gds
	@cat $(ROUTE_DIR)/reports/final_slack.rpt $(ROUTE_DIR)/reports/final_clocks.rpt $(ROUTE_DIR)/reports/final_lane_capture.rpt

# SUPPLY FEED POINTS
# Written into the sign-off configuration from the final grid.
route-power: $(ROUTE_DIR)/final.odb
	$(call route_stage,flow/6_3_power_sources.tcl,6_3_power_sources)
	@grep -c TopMetal1 $(SIGNOFF_CONFIG)

