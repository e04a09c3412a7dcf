#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/hub/sim}
cases=${2:-$root/tests/cases}

# HUB_REPLACE names files that take the place of rtl/ files, HUB_LANES sets NUM_LANES
"$root/tests/hub/build.sh" "$out" $HUB_REPLACE || exit 1

status=0
run() {
  name=$1
  shift
  log="$out/$name$(echo "$*" | tr -d ' +=/' | cut -c1-40).log"
  (cd "$root" && "$out/obj_dir/hub" +case="$cases/$name" "$@") > "$log" 2>&1
  result=$(grep -E "^HUB (PASS|FAIL)" "$log" | tail -1)
  latency=$(grep -o "worst first-candidate latency [0-9]*" "$log" | tail -1)
  rate=$(grep -o "[0-9.]* tests per lane per 1000 cycles" "$log" | tail -1)
  echo "$name $* : ${result:-HUB FAIL: no result} ${latency:+($latency)} ${rate:+($rate)}"
  case "$result" in
    "HUB PASS") ;;
    *) status=1 ;;
  esac
}

run basic
run basic +ray_gap=6 +beat_gap=4 +stall_rate=20 +seed=3
run basic +ray_gap=10 +stall_rate=400 +stall_len=2 +seed=22
run workload
run workload +stall_rate=5 +seed=9
run latency +latency
run oversize
run oversize +stall_rate=30 +beat_gap=3 +seed=5
run mask
run mask +ray_gap=10 +stall_rate=10 +seed=6
run stalls
run stalls +stall_rate=30 +stall_len=100 +seed=4
run reset_a +reset="$cases/reset_b" +stop=100
exit $status
