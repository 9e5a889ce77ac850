#!/bin/bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/corr/unit}
SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL=$ROOT/rtl

# A unit's submodules are found in rtl/ by name, so a new one needs no list here.
failed=0
for TAPS in 24 32; do
  WORK=$BUILD/taps$TAPS
  mkdir -p "$WORK"

  # MEMORIES
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4 -y "$RTL" \
    --top-module mem_tb -GTAPS="$TAPS" --Mdir "$WORK/mem" \
    "$RTL/havel_trk_pkg.sv" "$RTL/trk_clock_gate.sv" "$RTL/trk_sram_512x64.sv" \
    "$RTL/trk_sram_256x16.sv" "$RTL/trk_snap_mem.sv" "$RTL/trk_phase_mem.sv" \
    "$ROOT/tb/cells/sg13g2_slgcp_1.v" \
    "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$ROOT/tests/unit/corr/mem_tb.sv" > "$WORK/mem_build.log" 2>&1
  "$WORK/mem/Vmem_tb" | tee "$WORK/mem_run.log"
  grep -q "^PASS memories at $TAPS taps\$" "$WORK/mem_run.log"

  # CORRELATOR
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 -y "$RTL" \
    --top-module corr_tb -GTAPS="$TAPS" --Mdir "$WORK/corr" \
    "$RTL/trk_clock_gate.sv" "$RTL/trk_correlator.sv" "$ROOT/tb/cells/sg13g2_slgcp_1.v" \
    "$ROOT/tests/unit/corr/corr_tb.sv" > "$WORK/corr_build.log" 2>&1

  for case in spacing4 spacing8 spacing16; do
    python3 "$ROOT/tests/unit/corr/corr_case.py" write "$case" "$WORK/$case.stim" --taps "$TAPS"
    rm -f "$WORK/$case.out"
    "$WORK/corr/Vcorr_tb" +stim="$WORK/$case.stim" +out="$WORK/$case.out" > "$WORK/$case.log" 2>&1 || failed=1
    python3 "$ROOT/tests/unit/corr/corr_case.py" check "$case" "$WORK/$case.out" --taps "$TAPS" || failed=1
  done
done
exit $failed
