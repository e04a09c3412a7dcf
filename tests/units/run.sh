#!/bin/bash
# usage: tests/units/run.sh [UNIT...], from the project's root; COUNT and SEED set the random vectors, SWEEP=1 adds the sweeps
set -euo pipefail
count=${COUNT:-250000}
seed=${SEED:-1}
build=build/f19/units
mkdir -p $build
units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  units=(rtu_f19_add rtu_f19_mul rtu_f19_div rtu_f19_sqrt rtu_f32_sub rtu_f32_to_f19)
fi

failed=0
for unit in "${units[@]}"; do
  python3 tests/units/unit_vectors.py $unit $build/$unit.vec $count $seed ${SWEEP:+sweep}
  verilator --binary --timing -j 2 -Wall -Wno-fatal --Mdir $build/$unit --top-module ${unit}_tb -o ${unit}_tb \
    rtl/rtu_pkg.sv rtl/$unit.sv tests/units/${unit}_tb.sv > $build/$unit.build.log 2>&1 || { tail -20 $build/$unit.build.log; failed=1; continue; }
  $build/$unit/${unit}_tb +vectors=$build/$unit.vec | tee $build/$unit.log | grep -v "^- "
  grep -q "^UNIT PASS" $build/$unit.log || failed=1
done

if [ $failed -ne 0 ]; then
  echo "UNITS FAIL"
  exit 1
fi
echo "UNITS PASS"
