#!/usr/bin/env bash
# Builds and runs the lane, sequencer, register and top-level smoke benches.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK_DIR:-$(mktemp -d)}
rtl=$root/rtl
here=$root/tests/unit/infra
cells=$root/tb/cells

passed=0
failed=0

run_bench() {
  local name=$1
  local top=$2
  shift 2
  mkdir -p "$work/$name"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 \
      -Mdir "$work/$name" --top-module "$top" "$@" > "$work/$name.build.log" 2>&1; then
    echo "$name: FAIL (build, see $work/$name.build.log)"
    failed=$((failed + 1))
    return
  fi
  "$work/$name/V$top" > "$work/$name.log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && grep -qx "BENCH PASS" "$work/$name.log" \
      && ! grep -q -e "^ERROR" -e "BENCH FAIL" "$work/$name.log"; then
    echo "$name: pass"
    passed=$((passed + 1))
  else
    echo "$name: FAIL (exit $code, see $work/$name.log)"
    grep -m 10 -e "^ERROR" -e "BENCH FAIL" "$work/$name.log"
    failed=$((failed + 1))
  fi
}

run_bench lane lane_tb \
  "$rtl/havel_trk_pkg.sv" "$rtl/trk_sync.sv" "$rtl/trk_reset_sync.sv" "$rtl/trk_clock_gate.sv" \
  "$cells/sg13g2_slgcp_1.v" "$rtl/trk_lane.sv" "$here/lane_tb.sv"

run_bench sequencer sequencer_tb \
  "$rtl/havel_trk_pkg.sv" "$rtl/trk_sequencer.sv" "$here/sequencer_tb.sv"

for taps in 24 32; do
  run_bench "regs_$taps" regs_tb -GTAPS="$taps" \
    "$rtl/havel_trk_pkg.sv" "$rtl/trk_sync.sv" "$rtl/trk_reset_sync.sv" "$rtl/trk_clock_gate.sv" \
    "$cells/sg13g2_slgcp_1.v" "$rtl/trk_regs.sv" "$here/regs_tb.sv"
done

sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
top_files=()
while read -r file; do
  top_files+=("$root/$file")
done < "$root/rtl/files.f"

# The smoke bench runs on each product, or on DESIGN_JSON's alone
if [ -n "${DESIGN_JSON:-}" ]; then
  designs=("$DESIGN_JSON")
else
  designs=("$root/design.json" "$root/design_havel_trk32.json")
fi
for design in "${designs[@]}"; do
  defines=()
  top=unknown
  while read -r define; do
    defines+=("-D$define")
    case $define in
      HAVEL_TRK_TOP=*) top=${define#HAVEL_TRK_TOP=} ;;
    esac
  done < <(python3 "$root/scripts/design_defines.py" "$design")
  run_bench "smoke_$top" smoke_tb -DFUNCTIONAL "${defines[@]}" \
    "${top_files[@]}" "$cells/sg13g2_slgcp_1.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$here/smoke_tb.sv"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
