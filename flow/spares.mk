# SPARE CELLS
# The report of the final layout reads the global route's usage round each
# island. The check of the placed layout leaves out the tree's dont_touch and
# the route, so CI can run it after placement. Each is redone when the
# content of its script, its settings or the layout it reads changes.
ROUTE_DIR ?= $(BUILD)/route
SPARE_USAGE = $(ROUTE_DIR)/reports/4_1_groute_spare_usage.rpt
SPARE_REPORT = $(ROUTE_DIR)/reports/spares.rpt
SPARE_CHECK = $(PNR_DIR)/reports/2_place_spares.rpt
SPARE_SCRIPTS = scripts/spare_report.tcl flow/config.tcl flow/spares.tcl flow/common.tcl $(SPARE_REPORT_SETTINGS)
SPARE_WORDS = $(PLACE_AND_ROUTE) $(TOOL_VERSIONS)

.PHONY: spare-report spare-check spare-probe spare-plan

# Runs the report on the results folder $(1) with the options $(3), logging to $(2)
define spare_run
	@mkdir -p $(dir $@) $(dir $(2))
	@echo "spare report: $(1) > $(2)"
	@FLOW_RESULTS=$(abspath $(1)) FLOW_THREADS=4 $(3) SPARE_REPORT_FILE=$(abspath $@) \
	  $(PLACE_AND_ROUTE) scripts/spare_report.tcl > $(2) 2>&1 || \
	  (rm -f $@; if grep -q "^RESULT" $(2); then sed -n '/^RESULT/,$$p' $(2); else tail -5 $(2); fi; exit 1)
endef

# FINAL LAYOUT
$(ROUTE_DIR)/reports/spares.sha: $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ $(SPARE_SCRIPTS) $< $(SPARE_USAGE) -- $(SPARE_WORDS)

$(SPARE_REPORT): $(ROUTE_DIR)/reports/spares.sha
	$(call spare_run,$(ROUTE_DIR),$(ROUTE_DIR)/logs/spare_report.log,\
	  SPARE_REPORT_STAGE=final SPARE_REPORT_TREE=1 SPARE_REPORT_USAGE=$(abspath $(SPARE_USAGE)))

spare-report: $(SPARE_REPORT)
	@grep -e "^RESULT" -e "islands," $<

# PLACED LAYOUT
$(PNR_DIR)/reports/2_place_spares.sha: place FORCE
	@$(STAMP) $@ $(SPARE_SCRIPTS) $(PNR_DIR)/2_place.odb -- $(SPARE_WORDS)

$(SPARE_CHECK): $(PNR_DIR)/reports/2_place_spares.sha
	$(call spare_run,$(PNR_DIR),$(PNR_DIR)/logs/2_place_spares.log,\
	  SPARE_REPORT_STAGE=2_place SPARE_REPORT_TREE=0 SPARE_REPORT_USAGE=none)

spare-check: $(SPARE_CHECK)
	@grep -e "^RESULT" -e "islands," $<

# UNTIED INPUT
# The report must fail on a copy of the placed layout with one spare gate input off its tie.
spare-probe: place
	WORK_DIR=$(BUILD)/verif/spare_probe PLACE_AND_ROUTE='$(PLACE_AND_ROUTE)' \
	  bash tests/spares/run.sh $(PNR_DIR)/2_place.odb 0

# PLAN
# The mix, the reach of each kind and the island spacing, derived from the
# placed design and the slow Liberty. Both outputs are committed.
spare-plan: place
	python3 scripts/spare_plan.py $(PNR_DIR)/2_place.v $(PNR_DIR)/2_place.def --tcl > flow/spares.tcl
	python3 scripts/spare_plan.py $(PNR_DIR)/2_place.v $(PNR_DIR)/2_place.def > doc/spare_tables.rst
