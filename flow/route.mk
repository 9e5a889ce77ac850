# CLOCK TREE, ROUTING AND HAND-OFF
# The placed database is copied in, so these stages never write into the placement results.
ROUTE_DIR = $(BUILD)/route
ROUTE_ENV = FLOW_RESULTS=$(abspath $(ROUTE_DIR)) FLOW_THREADS=4 FLOW_SDC=$(abspath $(FUNC_SDC))
ROUTE_COMMON = flow/config.tcl $(wildcard flow/settings_$(DESIGN).tcl) $(SPARES) flow/common.tcl flow/3_0_settings.tcl scripts/scale_spef.py $(SDC_FILES)

define route_stage
	@mkdir -p $(ROUTE_DIR)/logs
	@echo "$(2): $(1) > $(ROUTE_DIR)/logs/$(2).log"
	@$(ROUTE_ENV) $(3) $(PLACE_AND_ROUTE) $(1) > $(ROUTE_DIR)/logs/$(2).log 2>&1 || (rm -f $@; tail -20 $(ROUTE_DIR)/logs/$(2).log; exit 1)
endef

.PHONY: route-cts route-groute route-route route-eco route-final route-power

# Each stage is redone when the content of its scripts, its settings or the
# database it starts from changes, whatever the files' dates.
ROUTE_WORDS = $(PLACE_AND_ROUTE) FLOW_THREADS=4 $(TOOL_VERSIONS)

$(ROUTE_DIR)/2_place.sha: $(PNR_DIR)/2_place.odb FORCE
	@$(STAMP) $@ $<

$(ROUTE_DIR)/2_place.odb: $(ROUTE_DIR)/2_place.sha
	cp $(PNR_DIR)/2_place.odb $@

$(ROUTE_DIR)/3_1_cts.sha: $(ROUTE_DIR)/2_place.odb FORCE
	@$(STAMP) $@ flow/3_1_cts.tcl $(ROUTE_COMMON) $< -- $(ROUTE_WORDS)

$(ROUTE_DIR)/3_1_cts.odb: $(ROUTE_DIR)/3_1_cts.sha
	$(call route_stage,flow/3_1_cts.tcl,3_1_cts)

$(ROUTE_DIR)/3_2_repair.sha: $(ROUTE_DIR)/3_1_cts.odb FORCE
	@$(STAMP) $@ flow/3_2_repair.tcl scripts/clock_report.tcl $(ROUTE_COMMON) $< -- $(ROUTE_WORDS)

$(ROUTE_DIR)/3_2_repair.odb: $(ROUTE_DIR)/3_2_repair.sha
	$(call route_stage,flow/3_2_repair.tcl,3_2_repair)

route-cts: $(ROUTE_DIR)/3_2_repair.odb
	@cat $(ROUTE_DIR)/reports/3_2_repair_slack.rpt $(ROUTE_DIR)/reports/3_2_repair_clocks.rpt

# Global routing stops the chain while any gcell edge is over capacity.
$(ROUTE_DIR)/4_1_groute.sha: $(ROUTE_DIR)/3_2_repair.odb FORCE
	@$(STAMP) $@ flow/4_1_groute.tcl flow/spare_usage.tcl $(ROUTE_COMMON) $< -- $(ROUTE_WORDS)

$(ROUTE_DIR)/4_1_groute.odb: $(ROUTE_DIR)/4_1_groute.sha
	$(call route_stage,flow/4_1_groute.tcl,4_1_groute)

route-groute: $(ROUTE_DIR)/4_1_groute.odb
	@cat $(ROUTE_DIR)/reports/4_1_groute_slack.rpt

$(ROUTE_DIR)/5_1_route.sha: $(ROUTE_DIR)/4_1_groute.odb FORCE
	@$(STAMP) $@ flow/5_1_route.tcl scripts/clock_report.tcl $(ROUTE_COMMON) $< $(ROUTE_DIR)/4_1_groute.guide -- $(ROUTE_WORDS)

$(ROUTE_DIR)/5_1_route.odb: $(ROUTE_DIR)/5_1_route.sha
	$(call route_stage,flow/5_1_route.tcl,5_1_route)

route-route: $(ROUTE_DIR)/5_1_route.odb
	@cat $(ROUTE_DIR)/reports/5_1_route_slack.rpt

$(ROUTE_DIR)/5_2_eco.sha: $(ROUTE_DIR)/5_1_route.odb FORCE
	@$(STAMP) $@ flow/5_2_eco.tcl $(ROUTE_COMMON) $< $(ROUTE_DIR)/5_1_route.spef -- $(ROUTE_WORDS)

$(ROUTE_DIR)/5_2_eco.odb: $(ROUTE_DIR)/5_2_eco.sha
	$(call route_stage,flow/5_2_eco.tcl,5_2_eco)

route-eco: $(ROUTE_DIR)/5_2_eco.odb
	@cat $(ROUTE_DIR)/reports/5_2_eco_slack.rpt

$(ROUTE_DIR)/5_3_shift_hold.sha: $(ROUTE_DIR)/5_2_eco.odb FORCE
	@$(STAMP) $@ flow/5_3_shift_hold.tcl $(ROUTE_COMMON) $< $(ROUTE_DIR)/5_2_eco.spef -- $(ROUTE_WORDS)

$(ROUTE_DIR)/5_3_shift_hold.odb: $(ROUTE_DIR)/5_3_shift_hold.sha
	$(call route_stage,flow/5_3_shift_hold.tcl,5_3_shift_hold)

$(ROUTE_DIR)/final.sha: $(ROUTE_DIR)/5_3_shift_hold.odb FORCE
	@$(STAMP) $@ flow/6_1_final.tcl scripts/clock_report.tcl $(ROUTE_COMMON) $< -- $(ROUTE_WORDS)

$(ROUTE_DIR)/final.odb: $(ROUTE_DIR)/final.sha
	$(call route_stage,flow/6_1_final.tcl,6_1_final)

# GDS
# The DEF is streamed with the platform's layer map, and every cell's drawn layout replaces its LEF view.
FLOW_HOME ?= /opt/orfs/flow
STREAM_TECH = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt

$(ROUTE_DIR)/final_gds.sha: $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ scripts/merge_gds.py $(ROUTE_DIR)/final.def $(ROUTE_DIR)/final_views.txt $(STREAM_TECH)

$(ROUTE_DIR)/final.gds: $(ROUTE_DIR)/final_gds.sha
	python3 scripts/merge_gds.py --def $(ROUTE_DIR)/final.def --lyt $(STREAM_TECH) \
	  --views $(ROUTE_DIR)/final_views.txt --out $@ > $(ROUTE_DIR)/logs/6_2_gds.log 2>&1 || (rm -f $@; cat $(ROUTE_DIR)/logs/6_2_gds.log; exit 1)
	@tail -1 $(ROUTE_DIR)/logs/6_2_gds.log

route-final: $(ROUTE_DIR)/final.gds
	@cat $(ROUTE_DIR)/reports/final_slack.rpt $(ROUTE_DIR)/reports/final_clocks.rpt

# SUPPLY FEED POINTS
# Written into the design's sign-off configuration from the final grid.
route-power: $(ROUTE_DIR)/final.odb
	$(call route_stage,flow/6_3_power_sources.tcl,6_3_power_sources)
	@grep -c TopMetal1 $(SIGNOFF_CONFIG)

