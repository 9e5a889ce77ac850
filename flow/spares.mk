# SPARE CELLS
# The report of the final layout reads the global route's usage round each
# island. The check of the placed layout leaves out the tree's dont_touch and
# the route, so CI can run it after placement. Each is redone when the
# content of its script, its settings or the layout it reads changes.
ROUTE_DIR ?= $(BUILD)/route
SPARE_USAGE = $(ROUTE_DIR)/reports/4_1_groute_spare_usage.rpt
SPARE_REPORT = $(ROUTE_DIR)/reports/spares.rpt
SPARE_CHECK = $(PNR_DIR)/reports/2_place_spares.rpt
SPARE_SCRIPTS = scripts/spare_report.tcl flow/config.tcl $(wildcard flow/settings_$(DESIGN).tcl) $(SPARES) flow/common.tcl $(SPARE_REPORT_SETTINGS)
SPARE_WORDS = $(PLACE_AND_ROUTE) $(TOOL_VERSIONS)

# On an ECO folder SPARE_REPORT_USED names the metal-only stage's report, and
# the report then lists the spares used and their reach. A relative path is
# taken from the folder, as the report itself does.
SPARE_REPORT_USED ?=
SPARE_USED_FILE = $(if $(SPARE_REPORT_USED),$(if $(filter /%,$(SPARE_REPORT_USED)),$(SPARE_REPORT_USED),$(ROUTE_DIR)/$(SPARE_REPORT_USED)))

.PHONY: spare-report spare-check spare-probe spare-used-probe spare-plan spare-slack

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
	@$(STAMP) $@ $(SPARE_SCRIPTS) $< $(SPARE_USAGE) $(SPARE_USED_FILE) -- $(SPARE_WORDS)

$(SPARE_REPORT): $(ROUTE_DIR)/reports/spares.sha
	$(call spare_run,$(ROUTE_DIR),$(ROUTE_DIR)/logs/spare_report.log,\
	  SPARE_REPORT_STAGE=final SPARE_REPORT_TREE=1 SPARE_REPORT_USAGE=$(abspath $(SPARE_USAGE)) \
	  SPARE_REPORT_USED=$(if $(SPARE_USED_FILE),$(abspath $(SPARE_USED_FILE))))

spare-report: $(SPARE_REPORT)
	@grep -e "^RESULT" -e "islands," $<

# SLACK AT THE NEAREST SPARE
# Cells that their nearest spare does not fit are listed, not failed, since the
# reach promises no path a join at its full length. The report fails where its
# cells or worst slack differ from the spare report's and the final stage's.
# For a build made elsewhere, make -o with the path of its spare report keeps
# make from redoing any stage there.
SPARE_SLACK_DIR ?= $(ROUTE_DIR)/reports
SPARE_SLACK = $(SPARE_SLACK_DIR)/spare_slack.rpt
SPARE_SLACK_THREADS ?= 4
SPARE_SLACK_SCRIPTS = scripts/spare_slack.tcl scripts/spare_slack.py scripts/spare_plan.py $(SPARE_TABLES) $(ROUTE_COMMON)
SPARE_SLACK_INPUTS = $(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.spef $(ROUTE_DIR)/final_slow.spef \
  $(ROUTE_DIR)/reports/final_slack.rpt $(SPARE_REPORT)

$(SPARE_SLACK_DIR)/spare_slack.sha: $(SPARE_REPORT) FORCE
	@$(STAMP) $@ $(SPARE_SLACK_SCRIPTS) $(SPARE_SLACK_INPUTS) -- $(SPARE_WORDS) FLOW_THREADS=$(SPARE_SLACK_THREADS)

$(SPARE_SLACK): $(SPARE_SLACK_DIR)/spare_slack.sha
	@echo "spare slack: $(ROUTE_DIR) > $@"
	@rm -f $@ $(SPARE_SLACK_DIR)/spare_slack.tsv
	@FLOW_RESULTS=$(abspath $(ROUTE_DIR)) FLOW_THREADS=$(SPARE_SLACK_THREADS) FLOW_SDC=$(abspath $(FUNC_SDC)) \
	  SPARE_SLACK_TABLE=$(abspath $(SPARE_SLACK_DIR))/spare_slack.tsv \
	  $(PLACE_AND_ROUTE) scripts/spare_slack.tcl > $(SPARE_SLACK_DIR)/spare_slack_session.log 2>&1 || \
	  (tail -5 $(SPARE_SLACK_DIR)/spare_slack_session.log; exit 1)
	@python3 scripts/spare_slack.py $(SPARE_SLACK_DIR)/spare_slack.tsv --plan-tables $(SPARE_TABLES) \
	  --spare-report $(SPARE_REPORT) --final-slack $(ROUTE_DIR)/reports/final_slack.rpt \
	  --misses $(SPARE_SLACK_DIR)/spare_slack_misses.tsv > $@.part || (rm -f $@.part; exit 1)
	@mv $@.part $@

spare-slack: $(SPARE_SLACK)
	@sed -n -e '/^Worst setup slack/p' -e '/^NEAREST SPARE/,/^$$/p' -e '/^CELLS THAT/,/^$$/p' $<

# PLACED LAYOUT
$(PNR_DIR)/reports/2_place_spares.sha: place FORCE
	@$(STAMP) $@ $(SPARE_SCRIPTS) $(PNR_DIR)/2_place.odb -- $(SPARE_WORDS)

$(SPARE_CHECK): $(PNR_DIR)/reports/2_place_spares.sha
	$(call spare_run,$(PNR_DIR),$(PNR_DIR)/logs/2_place_spares.log,\
	  SPARE_REPORT_STAGE=2_place SPARE_REPORT_TREE=0 SPARE_REPORT_USAGE=none SPARE_REPORT_USED=)

spare-check: $(SPARE_CHECK)
	@grep -e "^RESULT" -e "islands," $<

# UNTIED INPUT
# The report must fail on a copy of the placed layout with one spare gate input off its tie.
spare-probe: place
	WORK_DIR=$(BUILD)/verif/spare_probe PLACE_AND_ROUTE='$(PLACE_AND_ROUTE)' \
	  bash tests/spares/run.sh $(PNR_DIR)/2_place.odb 0

# JOIN BEYOND REACH
# On an ECO folder the report must fail when every reach is cut to 1 um, and
# name a used spare's join as beyond it.
SPARE_USED_PROBE = $(BUILD)/verif/spare_used_probe

spare-used-probe: $(ROUTE_DIR)/final.odb
	@test -n "$(SPARE_USED_FILE)" || (echo "spare-used-probe: set SPARE_REPORT_USED to the metal-only stage's report"; exit 1)
	@mkdir -p $(SPARE_USED_PROBE)
	@echo 'foreach kind [dict keys $$spare_max_distance] {dict set spare_max_distance $$kind 1.0}' \
	  > $(SPARE_USED_PROBE)/settings.tcl
	@if FLOW_RESULTS=$(abspath $(ROUTE_DIR)) FLOW_THREADS=4 SPARE_REPORT_STAGE=final SPARE_REPORT_TREE=1 \
	    SPARE_REPORT_USAGE=$(abspath $(SPARE_USAGE)) SPARE_REPORT_USED=$(abspath $(SPARE_USED_FILE)) \
	    SPARE_REPORT_SETTINGS=$(abspath $(SPARE_USED_PROBE))/settings.tcl \
	    SPARE_REPORT_FILE=$(abspath $(SPARE_USED_PROBE))/spares.rpt \
	    $(PLACE_AND_ROUTE) scripts/spare_report.tcl > $(SPARE_USED_PROBE)/report.log 2>&1; then \
	  echo "SPARE USED PROBE FAIL: the report passes with every reach at 1 um"; exit 1; fi
	@grep -e "^RESULT" -e "spares used in" $(SPARE_USED_PROBE)/report.log
	@grep -m 3 "^  used spare pin .* beyond the 1.0 um reach" $(SPARE_USED_PROBE)/report.log || \
	  (echo "SPARE USED PROBE FAIL: no join beyond reach named, log $(SPARE_USED_PROBE)/report.log"; exit 1)
	@echo "SPARE USED PROBE PASS: the report fails on joins beyond a reach of 1 um"

# PLAN
# The mix, the reach of each kind and the island spacing, derived from the
# placed design and the slow Liberty. Both outputs are committed. A design
# without a plan of its own is first placed with another design's, for
# example make DESIGN=havel_trk32 SPARES=flow/spares_havel_trk.tcl spare-plan.
SPARE_PLAN = flow/spares_$(DESIGN).tcl
SPARE_TABLES = doc/spare_tables$(DESIGN_SUFFIX).rst

spare-plan: place
	python3 scripts/spare_plan.py $(PNR_DIR)/2_place.v $(PNR_DIR)/2_place.def --tcl > $(SPARE_PLAN)
	python3 scripts/spare_plan.py $(PNR_DIR)/2_place.v $(PNR_DIR)/2_place.def > $(SPARE_TABLES)
