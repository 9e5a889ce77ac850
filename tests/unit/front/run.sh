#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${FRONT_UNIT_DIR:-$root/build/front/unit}
seed=${SEED:-1}
rtl=${FRONT_RTL_DIR:-$root/rtl}
mkdir -p "$work"

python3 "$here/gen_vectors.py" "$work" --seed "$seed"

# BENCHES
bench() {
  name=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal \
    --top-module "tb_$name" --Mdir "$work/obj_$name" -o "tb_$name" \
    "$root/rtl/havel_trk_pkg.sv" "$@" "$here/tb_$name.sv" > "$work/build_$name.log" 2>&1 || {
      tail -20 "$work/build_$name.log"
      echo "FAIL $name: bench did not build"
      exit 1
    }
  "$work/obj_$name/tb_$name" "+vectors=$work/$name.txt" > "$work/run_$name.log" 2>&1 || {
      tail -15 "$work/run_$name.log"
      echo "FAIL $name"
      exit 1
    }
  grep " 0 mismatches" "$work/run_$name.log" || { echo "FAIL $name: no result line"; exit 1; }
}

bench resampler "$rtl/trk_resampler.sv"
bench sine_table "$rtl/trk_sine_table.sv"
bench rotator "$rtl/trk_sine_table.sv" "$rtl/trk_rotator.sv"
bench lane_reader "$rtl/trk_lane_reader.sv"

echo "PASS front units (seed $seed)"
