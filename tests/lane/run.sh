#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."
seed=${1:?usage: tests/lane/run.sh SEED [lane_vectors.py options]}
shift
build=build/lane
mkdir -p $build

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir $build/sim --top-module rtu_lane_tb -o rtu_lane_tb \
  rtl/rtu_pkg.sv rtl/rtu_f19_add.sv rtl/rtu_f19_mul.sv rtl/rtu_f19_div.sv rtl/rtu_f19_sqrt.sv \
  rtl/rtu_f32_sub.sv rtl/rtu_f32_to_f19.sv \
  rtl/rtu_lane_buffer.sv rtl/rtu_lane_ctrl.sv rtl/rtu_lane_transform.sv \
  rtl/rtu_lane_face.sv rtl/rtu_lane_merge.sv rtl/rtu_lane.sv \
  tests/lane/rtu_lane_tb.sv > $build/sim.log 2>&1 || { tail -20 $build/sim.log; exit 1; }

python3 tests/lane/lane_vectors.py $build/run_$seed $seed "$@"
$build/sim/rtu_lane_tb +vectors=$build/run_$seed
