#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
kind=${1:-rtl}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
work=${WORK_DIR:-$root/build/verif/xprop/$kind}

mkdir -p "$work"
work=$(realpath "$work")
list=$work/files.f
echo "+define+FUNCTIONAL" > "$list"
design=${DESIGN_JSON:-$root/design.json}
if ! python3 "$root/scripts/design_defines.py" "$design" | sed -e 's/^/+define+/' >> "$list"; then
  echo "no defines in $design"
  exit 1
fi

case $kind in
  rtl)
    rtl=$(realpath "${2:-$root/rtl}")
    simulate=${SIMULATE:-}
    if [ ! -s "$rtl/files.f" ]; then
      echo "missing $rtl/files.f"
      exit 1
    fi
    while read -r file; do
      echo "$rtl/$(basename "$file")" >> "$list"
    done < "$rtl/files.f"
    echo "$root/tb/cells/sg13g2_slgcp_1.v" >> "$list"
    ;;
  netlist)
    top=$(python3 "$root/scripts/design_defines.py" "$design" | sed -n 's/^HAVEL_TRK_TOP=//p')
    netlist=${2:-$root/build/$top/synth/$top.v}
    simulate=${SIMULATE_NETLIST:-}
    if [ ! -s "$netlist" ]; then
      echo "missing $netlist"
      exit 1
    fi
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" >> "$list"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >> "$list"
    realpath "$netlist" >> "$list"
    ;;
  *)
    echo "unknown kind $kind, expected rtl or netlist"
    exit 1
    ;;
esac

if [ -z "$simulate" ]; then
  echo "no simulator command for $kind (SIMULATE or SIMULATE_NETLIST)"
  exit 1
fi

cat >> "$list" <<LIST
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$root/tests/xprop/xprop_tb.sv
LIST

cd "$work"
start=$(date +%s%N)
$simulate -f files.f --top xprop_tb > xprop.log 2>&1
code=$?
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
grep -m 10 -e "^ERROR" -e "updates, " xprop.log
verdict=$(grep -e "^XPROP " xprop.log | tail -n 1)
echo "$kind: ${verdict:-no verdict}, exit $code, $milliseconds ms, log $work/xprop.log"
[ $code -eq 0 ] && [ "$verdict" = "XPROP PASS" ]
