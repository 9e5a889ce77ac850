# ECO: release 1.2 on the routed release 1.1 database
# The patched RTL is synthesized with the release's script and settings.
ECO_SYNTHESIZE = gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl $(ECO_SYNTH_DIR) $(FUNC_SDC) $(TOP) $(ECO_RTL_FILES)

# The synthesis log's lines on size, estimated slack and the self-check
ECO_SYNTH_SUMMARY = grep -E "FLOW-040|PROOF-001"
