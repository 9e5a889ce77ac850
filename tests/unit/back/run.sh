#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BACK_UNIT_DIR:-$root/build/back/unit}
seed=${SEED:-1}

# VECTORS
for taps in 24 32; do
  mkdir -p "$work/taps$taps"
  python3 "$here/gen_vectors.py" "$work/taps$taps" --seed "$seed" --taps "$taps"
done

# BENCHES
# bench NAME FOLDER VERILATOR_ARGUMENTS..., with the vectors of FOLDER. A
# unit's submodules are found in rtl/ by name, so a new one needs no list here.
bench() {
  name=$1
  folder=$2
  shift 2
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -y "$root/rtl" \
    --top-module "tb_$name" --Mdir "$folder/obj_$name" -o "tb_$name" \
    "$root/rtl/havel_trk_pkg.sv" "$root/tb/cells/sg13g2_slgcp_1.v" "$root/rtl/trk_clock_gate.sv" \
    "$@" "$here/tb_$name.sv" > "$folder/build_$name.log" 2>&1 || {
      tail -20 "$folder/build_$name.log"
      echo "FAIL $name: bench did not build"
      exit 1
    }
  "$folder/obj_$name/tb_$name" "+vectors=$folder/$name.txt" > "$folder/run_$name.log" 2>&1 || {
      tail -25 "$folder/run_$name.log"
      echo "FAIL $name"
      exit 1
    }
  grep "mismatches" "$folder/run_$name.log"
  grep -q " 0 mismatches" "$folder/run_$name.log" || { echo "FAIL $name: no result line"; exit 1; }
}

# The CORDIC does not depend on the tap count, so it runs once.
bench cordic "$work/taps32" "$root/rtl/trk_cordic.sv"
for taps in 24 32; do
  bench tracker "$work/taps$taps" -GTAPS="$taps" "$root/rtl/trk_cordic.sv" "$root/rtl/trk_tracker.sv"
  bench combiner "$work/taps$taps" -GTAPS="$taps" "$root/rtl/trk_sine_table.sv" "$root/rtl/trk_combiner.sv"
done

echo "PASS back units at 24 and 32 taps (seed $seed)"
