# The router's and the viewer's command lines come from the tools include.
PLACE_AND_ROUTE ?= openroad -exit -no_init
OPENROAD ?= openroad -exit -no_init

# The Makefile names the design.
ifndef DESIGN
$(error DESIGN is not set)
endif
PNR_RESULTS ?= build/$(DESIGN)/pnr
PNR_NETLIST ?= build/$(DESIGN)/synth/$(DESIGN).v
PNR_AREA ?= build/$(DESIGN)/synth/area.txt
PNR_SDC ?= constraints/havel_trk_func.sdc
PNR_OUTLINE ?= flow/outline_$(DESIGN).tcl
PNR_SPARES ?= flow/spares_$(DESIGN).tcl
PNR_THREADS ?= 4

PNR_ENV = FLOW_DESIGN=$(DESIGN) FLOW_NETLIST=$(abspath $(PNR_NETLIST)) FLOW_AREA=$(abspath $(PNR_AREA)) \
  FLOW_SDC=$(abspath $(PNR_SDC)) FLOW_OUTLINE=$(abspath $(PNR_OUTLINE)) FLOW_SPARES=$(abspath $(PNR_SPARES)) \
  FLOW_RESULTS=$(abspath $(PNR_RESULTS)) FLOW_THREADS=$(PNR_THREADS)
PNR_COMMON = flow/config.tcl $(wildcard flow/settings_$(DESIGN).tcl) $(PNR_SPARES) flow/common.tcl
PNR_WORDS = $(PLACE_AND_ROUTE) FLOW_THREADS=$(PNR_THREADS) $(TOOL_VERSIONS)
STAMP ?= python3 scripts/stamp.py

# Each stage reads the database of the one before and writes its own, with a log.
define pnr_stage
	@mkdir -p $(PNR_RESULTS)/logs
	@echo "$(2): $(1) > $(PNR_RESULTS)/logs/$(2).log"
	@$(PNR_ENV) $(PLACE_AND_ROUTE) $(1) > $(PNR_RESULTS)/logs/$(2).log 2>&1 || (tail -20 $(PNR_RESULTS)/logs/$(2).log; exit 1)
endef

.PHONY: FORCE pnr-outline pnr-floorplan pnr-place pnr-congestion pnr-check pnr-picture pnr-clean

# The outline is frozen with the RTL, so it is written only on request.
pnr-outline: $(PNR_NETLIST) $(PNR_AREA)
	$(call pnr_stage,flow/make_outline.tcl,0_outline)
	@tail -3 $(PNR_RESULTS)/logs/0_outline.log

# Each stage is redone when the content of its script, its settings or the
# database it starts from changes, whatever the files' dates.
$(PNR_RESULTS)/1_1_floorplan.sha: FORCE
	@$(STAMP) $@ flow/1_1_floorplan.tcl $(PNR_COMMON) $(PNR_OUTLINE) $(PNR_NETLIST) $(PNR_SDC) -- $(PNR_WORDS)

$(PNR_RESULTS)/1_1_floorplan.odb: $(PNR_RESULTS)/1_1_floorplan.sha
	$(call pnr_stage,flow/1_1_floorplan.tcl,1_1_floorplan)

$(PNR_RESULTS)/1_2_macros.sha: $(PNR_RESULTS)/1_1_floorplan.odb FORCE
	@$(STAMP) $@ flow/1_2_macros.tcl $(PNR_COMMON) $(PNR_OUTLINE) $(PNR_RESULTS)/1_1_floorplan.odb -- $(PNR_WORDS)

$(PNR_RESULTS)/1_2_macros.odb: $(PNR_RESULTS)/1_2_macros.sha
	$(call pnr_stage,flow/1_2_macros.tcl,1_2_macros)

$(PNR_RESULTS)/1_3_pins.sha: $(PNR_RESULTS)/1_2_macros.odb FORCE
	@$(STAMP) $@ flow/1_3_pins.tcl $(PNR_COMMON) $(PNR_OUTLINE) $(PNR_RESULTS)/1_2_macros.odb -- $(PNR_WORDS)

$(PNR_RESULTS)/1_3_pins.odb: $(PNR_RESULTS)/1_3_pins.sha
	$(call pnr_stage,flow/1_3_pins.tcl,1_3_pins)

$(PNR_RESULTS)/1_4_scan.sha: $(PNR_RESULTS)/1_3_pins.odb FORCE
	@$(STAMP) $@ flow/1_4_scan.tcl $(PNR_COMMON) $(PNR_RESULTS)/1_3_pins.odb -- $(PNR_WORDS)

$(PNR_RESULTS)/1_4_scan.odb: $(PNR_RESULTS)/1_4_scan.sha
	$(call pnr_stage,flow/1_4_scan.tcl,1_4_scan)

$(PNR_RESULTS)/1_5_pdn.sha: $(PNR_RESULTS)/1_4_scan.odb FORCE
	@$(STAMP) $@ flow/1_5_pdn.tcl $(PNR_COMMON) $(PNR_RESULTS)/1_4_scan.odb -- $(PNR_WORDS)

$(PNR_RESULTS)/1_5_pdn.odb: $(PNR_RESULTS)/1_5_pdn.sha
	$(call pnr_stage,flow/1_5_pdn.tcl,1_5_pdn)

$(PNR_RESULTS)/2_1_global.sha: $(PNR_RESULTS)/1_5_pdn.odb FORCE
	@$(STAMP) $@ flow/2_1_global.tcl $(PNR_COMMON) $(PNR_SDC) $(PNR_RESULTS)/1_5_pdn.odb -- $(PNR_WORDS)

$(PNR_RESULTS)/2_1_global.odb: $(PNR_RESULTS)/2_1_global.sha
	$(call pnr_stage,flow/2_1_global.tcl,2_1_global)

$(PNR_RESULTS)/2_2_spares.sha: $(PNR_RESULTS)/2_1_global.odb FORCE
	@$(STAMP) $@ flow/2_2_spares.tcl flow/3_0_settings.tcl $(PNR_COMMON) $(PNR_RESULTS)/2_1_global.odb -- $(PNR_WORDS)

$(PNR_RESULTS)/2_2_spares.odb: $(PNR_RESULTS)/2_2_spares.sha
	$(call pnr_stage,flow/2_2_spares.tcl,2_2_spares)
	@cat $(PNR_RESULTS)/reports/2_2_spares.rpt | tail -4

$(PNR_RESULTS)/2_3_stitch.sha: $(PNR_RESULTS)/2_2_spares.odb FORCE
	@$(STAMP) $@ flow/2_3_stitch.tcl $(PNR_COMMON) $(PNR_RESULTS)/2_2_spares.odb -- $(PNR_WORDS)

$(PNR_RESULTS)/2_3_stitch.odb: $(PNR_RESULTS)/2_3_stitch.sha
	$(call pnr_stage,flow/2_3_stitch.tcl,2_3_stitch)

$(PNR_RESULTS)/2_place.sha: $(PNR_RESULTS)/2_3_stitch.odb FORCE
	@$(STAMP) $@ flow/2_place.tcl $(PNR_COMMON) $(PNR_SDC) $(PNR_RESULTS)/2_3_stitch.odb -- $(PNR_WORDS)

$(PNR_RESULTS)/2_place.odb: $(PNR_RESULTS)/2_place.sha
	$(call pnr_stage,flow/2_place.tcl,2_place)

pnr-floorplan: $(PNR_RESULTS)/1_5_pdn.odb

pnr-place: $(PNR_RESULTS)/2_place.odb
	@cat $(PNR_RESULTS)/reports/2_1_global_slack.rpt $(PNR_RESULTS)/reports/2_place_slack.rpt

# Global routing of the placed design, for its congestion only
pnr-congestion: $(PNR_RESULTS)/2_place.odb
	$(call pnr_stage,flow/congestion.tcl,2_congestion)
	@grep -A9 "Final congestion report" $(PNR_RESULTS)/logs/2_congestion.log
	@cat $(PNR_RESULTS)/reports/2_congestion_regions.rpt

pnr-check: $(PNR_RESULTS)/2_place.odb
	FLOW_CHECK_DEF=$(abspath $(PNR_RESULTS))/2_place.def $(PNR_ENV) $(PLACE_AND_ROUTE) scripts/check_floorplan.tcl

$(PNR_RESULTS)/layout.png: flow/picture.tcl $(PNR_RESULTS)/2_place.odb
	QT_QPA_PLATFORM=offscreen $(PNR_ENV) $(OPENROAD) flow/picture.tcl > $(PNR_RESULTS)/logs/picture.log 2>&1

pnr-picture: $(PNR_RESULTS)/layout.png

pnr-clean:
	rm -rf $(PNR_RESULTS)

FORCE:
