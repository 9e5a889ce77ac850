VERIF_DIR = $(BUILD)/verif
STITCH_REPORT = $(PNR_DIR)/reports/2_3_stitch.rpt

.PHONY: scan scan-final xprop mutant-proofs mutant-power-only

# SCAN SHIFT
# A pattern through every chain of the stitched netlist, with chain lengths
# traced in the netlist and held to the stitching report. The routed netlist
# is run too, since hold and ECO buffers sit on the links.
scan: $(PLACED_NETLIST) $(STITCH_REPORT)
	WORK_DIR=$(VERIF_DIR)/scan DESIGN_JSON=$(abspath $(DESIGN_JSON)) SIMULATE_NETLIST='$(SIMULATE_NETLIST)' \
	  bash tests/scan/run.sh $(PLACED_NETLIST) $(STITCH_REPORT)

scan-final: $(ROUTE_DIR)/final.odb $(STITCH_REPORT)
	WORK_DIR=$(VERIF_DIR)/scan_final DESIGN_JSON=$(abspath $(DESIGN_JSON)) SIMULATE_NETLIST='$(SIMULATE_NETLIST)' \
	  bash tests/scan/run.sh $(ROUTE_DIR)/final.v $(STITCH_REPORT)

# FOUR-STATE RESET
# The RTL, the synthesized netlist, then the placed one with scan and spares
xprop: $(SYNTH_DIR)/$(TOP).v place
	WORK_DIR=$(VERIF_DIR)/xprop/rtl DESIGN_JSON=$(abspath $(DESIGN_JSON)) SIMULATE='$(SIMULATE)' bash tests/xprop/run.sh rtl
	WORK_DIR=$(VERIF_DIR)/xprop/netlist DESIGN_JSON=$(abspath $(DESIGN_JSON)) SIMULATE_NETLIST='$(SIMULATE_NETLIST)' \
	  bash tests/xprop/run.sh netlist $(SYNTH_DIR)/$(TOP).v
	WORK_DIR=$(VERIF_DIR)/xprop/placed DESIGN_JSON=$(abspath $(DESIGN_JSON)) SIMULATE_NETLIST='$(SIMULATE_NETLIST)' \
	  bash tests/xprop/run.sh netlist $(PLACED_NETLIST)

# EQUIVALENT MUTANTS
# Proofs that the equivalent mutants cannot change the block, each also run on
# a change that is not equivalent, where it must fail. The draw's numbers are
# 5, 104 and 107 at 24 taps and 5, 105 and 108 at 32 (make DESIGN=havel_trk32).
mutant-proofs:
	WORK_DIR=$(abspath $(BUILD))/mutants DESIGN_JSON=$(abspath $(DESIGN_JSON)) bash tests/mutants/run.sh

# POWER-ONLY SURVIVORS
# The memory unit bench on copies of the RTL that carry the survivors of
# both draws that change only the macros' pins (8 and 24 at 24 taps, 8, 30
# and 104 at 32), each of which it must fail.
mutant-power-only:
	WORK_DIR=$(abspath $(BUILD))/mutants/power_only bash tests/mutants/power_only.sh
