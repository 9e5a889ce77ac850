# FINAL LAYOUT REPORTS
# Each report loads the final layout with its extracted parasitics in a
# session of its own, at one corner, and is redone when the content of its
# scripts, settings or layout changes.
REPORT_DIR = $(ROUTE_DIR)/reports
FINAL_LAYOUT = $(ROUTE_DIR)/final.odb $(ROUTE_DIR)/final.spef

LANE_CORNERS = slow fast
LANE_CAPTURE_REPORTS = $(foreach corner,$(LANE_CORNERS),$(REPORT_DIR)/final_lane_capture_$(corner).rpt)

WORST_PATH_RUNS = func_setup func_hold shift_setup shift_hold func_setup_fast func_hold_slow
WORST_PATH_LISTS = $(foreach run,$(WORST_PATH_RUNS),$(REPORT_DIR)/final_worst_$(run).paths)
WORST_PATH_REPORTS = $(WORST_PATH_LISTS:.paths=.rpt)

# Stage layouts that date a path, earliest first. Placement's DEF stays with
# the placement results, since only its database is copied for routing.
DATED_STAGES = 3_1_cts 3_2_repair 4_1_groute 5_1_route 5_2_eco 5_3_shift_hold
STAGE_DEFS = $(PNR_DIR)/2_place.def $(foreach stage,$(DATED_STAGES),$(ROUTE_DIR)/$(stage).def)
STAGE_DATABASES = $(PNR_DIR)/2_place.odb $(foreach stage,$(DATED_STAGES),$(ROUTE_DIR)/$(stage).odb)

REPORT_STAMPS = $(foreach corner,$(LANE_CORNERS),$(REPORT_DIR)/lane_capture_$(corner).sha) \
  $(foreach run,$(WORST_PATH_RUNS),$(REPORT_DIR)/worst_paths_$(run).sha $(REPORT_DIR)/worst_table_$(run).sha)

.PHONY: route-reports lane-capture worst-paths route-picture power-breakdown power-groups
.SECONDARY: $(REPORT_STAMPS) $(WORST_PATH_LISTS)

# LANE CAPTURE
$(REPORT_DIR)/lane_capture_%.sha: $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ scripts/lane_capture_report.tcl $(ROUTE_COMMON) $(FINAL_LAYOUT) -- $(ROUTE_WORDS) $*

$(REPORT_DIR)/final_lane_capture_%.rpt: $(REPORT_DIR)/lane_capture_%.sha
	$(call route_stage,scripts/lane_capture_report.tcl,lane_capture_$*,CAPTURE_REPORT_CORNER=$*)

lane-capture: $(LANE_CAPTURE_REPORTS)
	@cat $^

# WORST PATHS
# Setup at the slow corner and hold at the fast one, in each mode, and the
# functional mode's other two, each corner in a session of its own as
# sign-off times it
worst_paths_env = WORST_PATHS_MODE=$(word 1,$(subst _, ,$(1))) WORST_PATHS_CHECK=$(word 2,$(subst _, ,$(1))) \
  $(addprefix WORST_PATHS_CORNER=,$(word 3,$(subst _, ,$(1)))) \
  FLOW_SDC=$(abspath constraints/havel_trk_$(word 1,$(subst _, ,$(1))).sdc)

$(REPORT_DIR)/worst_paths_%.sha: $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ scripts/worst_paths.tcl $(ROUTE_COMMON) $(FINAL_LAYOUT) -- $(ROUTE_WORDS) $(call worst_paths_env,$*)

$(REPORT_DIR)/final_worst_%.paths: $(REPORT_DIR)/worst_paths_%.sha
	$(call route_stage,scripts/worst_paths.tcl,worst_paths_$*,$(call worst_paths_env,$*))

$(REPORT_DIR)/worst_table_%.sha: $(REPORT_DIR)/final_worst_%.paths $(STAGE_DATABASES) FORCE
	@$(STAMP) $@ scripts/worst_paths.py $< $(STAGE_DEFS)

$(REPORT_DIR)/final_worst_%.rpt: $(REPORT_DIR)/worst_table_%.sha
	python3 scripts/worst_paths.py $(REPORT_DIR)/final_worst_$*.paths $(STAGE_DEFS) > $@.part || (rm -f $@.part; exit 1)
	mv $@.part $@

worst-paths: $(WORST_PATH_REPORTS)
	@cat $^

route-reports: lane-capture worst-paths

# PICTURE
# Placed cells by unit, macros, keep-out and pins, for the README
PICTURE_WIDTH = 680

$(ROUTE_DIR)/picture.sha: $(ROUTE_DIR)/final.odb FORCE
	@$(STAMP) $@ flow/picture.py $(ROUTE_DIR)/final.def $(ROUTE_DIR)/final_views.txt -- $(PICTURE_WIDTH)

$(ROUTE_DIR)/layout.png: $(ROUTE_DIR)/picture.sha
	python3 flow/picture.py --def $(ROUTE_DIR)/final.def --views $(ROUTE_DIR)/final_views.txt \
	  --width $(PICTURE_WIDTH) --out $@

route-picture: $(ROUTE_DIR)/layout.png
	cp $< doc/layout$(DESIGN_SUFFIX).png

# POWER BREAKDOWN
# Sign-off's instance power by unit and class, with the workload's register and
# clock-gate activity, read from the last sign-off or power run in SIGNOFF_RUN.
SIGNOFF_RUN ?= build/signoff/$(DESIGN)
POWER_RUN ?= local

power-breakdown:
	python3 scripts/power_breakdown.py --signoff $(SIGNOFF_RUN) --netlist $(ROUTE_DIR)/final.v \
	  --run "$(POWER_RUN)" > $(REPORT_DIR)/power_breakdown.txt || (rm -f $(REPORT_DIR)/power_breakdown.txt; exit 1)
	@sed -n 1,40p $(REPORT_DIR)/power_breakdown.txt

# POWER BY NET GROUP
# The outside class by the net group that its buffers drive, the chip bus, and
# the clock tree by level and cell, from the same sign-off run and the final DEF.
power-groups:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/power_net_groups.py --signoff $(SIGNOFF_RUN) --netlist $(ROUTE_DIR)/final.v \
	  --def $(ROUTE_DIR)/final.def --run "$(POWER_RUN)" > $(REPORT_DIR)/power_groups.txt || (rm -f $(REPORT_DIR)/power_groups.txt; exit 1)
	@sed -n 1,50p $(REPORT_DIR)/power_groups.txt

# FLOW POWER
# The workload run on the synthesized netlist gives the activity of every net,
# once for each netlist. Each listed stage is then reported at the typical
# corner with it, in a session of its own, and broken down by unit and class.
# A stage before global route needs only its own database, so a floorplan can
# be judged at 4_1_groute with FLOW_POWER_STAGES=4_1_groute. With
# FLOW_POWER_AGAINST naming a sign-off run folder, the classes are set beside
# that run's, whose layout's netlist is FLOW_POWER_AGAINST_NETLIST.
POWER_DIR = $(BUILD)/power
WORKLOAD_ACTIVITY = $(POWER_DIR)/workload.saif
WORKLOAD_PERIOD_NS = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))
WORKLOAD_CASES = $(sort $(wildcard tests/cases/workload/* tests/cases/taps*/workload/*))
WORKLOAD_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SRAM_MODELS)

FLOW_POWER_STAGES = 3_2_repair 4_1_groute final
FLOW_POWER_REPORTS = $(FLOW_POWER_STAGES:%=$(REPORT_DIR)/flow_power_%.txt)
FLOW_POWER_AGAINST =
FLOW_POWER_AGAINST_NETLIST = $(ROUTE_DIR)/final.v

# Parasitics of a stage: placement estimates after the tree, the guides at
# global route, the nominal extraction after routing
flow_power_parasitics = $(if $(filter 3_%,$(1)),,$(if $(filter 4_%,$(1)),$(ROUTE_DIR)/$(1).guide,$(ROUTE_DIR)/$(1).spef))
flow_power_against = $(if $(FLOW_POWER_AGAINST),--against $(FLOW_POWER_AGAINST) --against-netlist $(FLOW_POWER_AGAINST_NETLIST))

.PHONY: flow-power workload-activity
.SECONDARY: $(POWER_DIR)/workload.sha $(FLOW_POWER_STAGES:%=$(REPORT_DIR)/flow_power_%.sha)

$(POWER_DIR)/workload.sha: $(SYNTH_DIR)/$(TOP).v FORCE
	@$(STAMP) $@ $< tb/havel_trk_tb.sv $(DESIGN_JSON) $(WORKLOAD_CASES) $(WORKLOAD_MODELS) -- \
	  $(SIMULATE_ACTIVITY) $(WORKLOAD_PERIOD_NS) $(TOOL_VERSIONS)

# The bench runs from the project's root, where it finds its cases.
$(WORKLOAD_ACTIVITY): $(POWER_DIR)/workload.sha
	rm -f $@
	python3 scripts/design_defines.py $(DESIGN_JSON) | sed -e 's/^/+define+/' > $(POWER_DIR)/files.f
	printf '%s\n' +define+FUNCTIONAL $(WORKLOAD_MODELS) $(abspath $(SYNTH_DIR)/$(TOP).v) tb/havel_trk_tb.sv >> $(POWER_DIR)/files.f
	$(SIMULATE_ACTIVITY) $(abspath $@) -f $(POWER_DIR)/files.f --top havel_trk_tb +test=workload \
	  +period_ns=$(WORKLOAD_PERIOD_NS) > $(POWER_DIR)/workload.log 2>&1 || (rm -f $@; tail -20 $(POWER_DIR)/workload.log; exit 1)
	@test "$$(grep -e '^BENCH ' $(POWER_DIR)/workload.log | tail -n 1)" = "BENCH PASS" && test -s $@ || \
	  (rm -f $@; echo "workload activity: no BENCH PASS or no activity, see $(POWER_DIR)/workload.log"; exit 1)

workload-activity: $(WORKLOAD_ACTIVITY)

$(REPORT_DIR)/flow_power_%.sha: $(ROUTE_DIR)/%.odb $(WORKLOAD_ACTIVITY) FORCE
	@$(STAMP) $@ scripts/flow_power.tcl scripts/power_breakdown.py $(ROUTE_COMMON) $< $(call flow_power_parasitics,$*) \
	  $(WORKLOAD_ACTIVITY) $(if $(FLOW_POWER_AGAINST),$(FLOW_POWER_AGAINST)/power/instances.tsv $(FLOW_POWER_AGAINST_NETLIST)) \
	  -- $(ROUTE_WORDS) $(call flow_power_against)

$(REPORT_DIR)/flow_power_%.txt: $(REPORT_DIR)/flow_power_%.sha
	$(call route_stage,scripts/flow_power.tcl,flow_power_$*,FLOW_POWER_STAGE=$* FLOW_POWER_ACTIVITY=$(abspath $(WORKLOAD_ACTIVITY)))
	python3 scripts/power_breakdown.py --table $(REPORT_DIR)/flow_power_$*.tsv --pins $(REPORT_DIR)/flow_power_$*_pins.tsv \
	  --netlist $(REPORT_DIR)/flow_power_$*.v --run "the flow at $*" $(call flow_power_against) > $@.part || (rm -f $@.part; exit 1)
	cat $(REPORT_DIR)/flow_power_$*_session.rpt $@.part > $@
	rm $@.part

flow-power: $(FLOW_POWER_REPORTS)
	@for report in $^; do echo "$$report"; sed -n -e '/^power_mw/p' -e '/^BY CLASS/,/^  outside/p' $$report; done
