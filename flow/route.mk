# CLOCK TREE, ROUTING AND HAND-OFF
# Stages after placement read the placed database from the placement results
# and write into their own folder. The router's command line comes from the
# tools include.
ROUTE_DIR = $(BUILD)/route
ROUTE_ENV = FLOW_RESULTS=$(abspath $(ROUTE_DIR)) FLOW_THREADS=4 FLOW_SDC=$(abspath $(FUNC_SDC))
ROUTE_COMMON = flow/config.tcl flow/common.tcl flow/3_0_settings.tcl $(FUNC_SDC)

define route_stage
	@mkdir -p $(ROUTE_DIR)/logs
	@echo "$(2): $(1) > $(ROUTE_DIR)/logs/$(2).log"
	@$(ROUTE_ENV) $(PLACE_AND_ROUTE) $(1) > $(ROUTE_DIR)/logs/$(2).log 2>&1 || (tail -20 $(ROUTE_DIR)/logs/$(2).log; exit 1)
endef

.PHONY: route-cts route-groute route-route route-eco route-final route-views route-reports route-timing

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
