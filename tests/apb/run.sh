#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/apb}
src=${RTL_DIR:-$root/rtl}
rtl="$src/rtu_pkg.sv $src/rtu_sync.sv $src/rtu_reset_sync.sv $src/rtu_apb.sv $src/rtu_ctrl_regs.sv"
mkdir -p "$out"

for lanes in 16 12; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
    --top-module rtu_apb_tb -GNUM_LANES=$lanes -Mdir "$out/obj_$lanes" -o rtu_apb_tb \
    $rtl "$root/tests/apb/rtu_apb_tb.sv" > "$out/build_$lanes.log" 2>&1 \
    || { tail -40 "$out/build_$lanes.log"; exit 1; }
done

status=0
for run in "16 0 1 1.0667" "16 1.371 2 1.0667" "16 2.917 3 1.0667" "16 4.443 4 1.0667" \
           "12 0 5 1.0667" "12 3.303 6 1.0667" "16 0.77 7 2.2" "12 2.05 8 2.2"; do
  set -- $run
  log="$out/run_n$1_o$2_s$3_c$4.log"
  "$out/obj_$1/rtu_apb_tb" +pclk_offset_ns=$2 +seed=$3 +clk_ns=$4 > "$log" 2>&1 || true
  last=$(grep '^BENCH' "$log" | tail -1)
  echo "lanes $1 pclk offset $2 ns seed $3 clk $4 ns: $last"
  [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH ERROR' "$log" || status=1
done
exit $status
