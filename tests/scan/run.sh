#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
design=${DESIGN_JSON:-$root/design.json}
top=$(python3 "$root/scripts/design_defines.py" "$design" | sed -n 's/^HAVEL_TRK_TOP=//p')
netlist=${1:-$root/build/$top/pnr/2_place.v}
report=${2:-$root/build/$top/pnr/reports/2_3_stitch.rpt}
work=${WORK_DIR:-$root/build/verif/scan}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

if [ -z "${SIMULATE_NETLIST:-}" ]; then
  echo "SIMULATE_NETLIST is not set"
  exit 1
fi
for file in "$netlist" "$report"; do
  if [ ! -s "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done
netlist=$(realpath "$netlist")
mkdir -p "$work"
work=$(realpath "$work")

# Chains as traced in the netlist, which must match the stitching report
if ! python3 "$root/tests/scan/chains.py" "$netlist" "$report" \
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" > "$work/chains.rpt"; then
  cat "$work/chains.rpt"
  exit 1
fi
cat "$work/chains.rpt"
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
  flops=$(awk -v chain="$chain" '$1 == chain { print $2 }' "$work/chains.rpt")
  if ! [[ "$flops" =~ ^[0-9]+$ ]]; then
    echo "no flop count for chain $chain in $work/chains.rpt"
    exit 1
  fi
  lengths+=("+length$chain=$flops")
done
if ! python3 "$root/scripts/design_defines.py" "$design" | sed -e 's/^/+define+/' > "$work/files.f"; then
  echo "no defines in $design"
  exit 1
fi
cat >> "$work/files.f" <<LIST
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$netlist
$root/tests/scan/scan_tb.sv
LIST

cd "$work"
$SIMULATE_NETLIST -f files.f --top scan_tb "${lengths[@]}" > scan.log 2>&1
code=$?
grep -e "^chain" -e "^ERROR" scan.log
verdict=$(grep -e "^SCAN " scan.log | tail -n 1)
echo "${verdict:-no verdict}, exit $code, log $work/scan.log"
[ $code -eq 0 ] && [ "$verdict" = "SCAN PASS" ]
