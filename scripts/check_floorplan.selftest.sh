#!/usr/bin/env bash
set -u -o pipefail
cd "$(dirname "$0")/.."
work=build/rtu_lane/check_floorplan_selftest
rm -rf "$work"
mkdir -p "$work"

# BAD INPUTS
# One pin moved to the east edge, and settings that route on M6.
cat > "$work/move_pin.tcl" <<'TCL'
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm hit_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] [expr {[$die yMin] + 2000}] [$die xMax] [expr {[$die yMin] + 2024}]
write_db $::env(BAD_DB)
TCL
CHECK_DB=$CHECK_DB BAD_DB=$work/pin_moved.odb openroad -exit -no_init "$work/move_pin.tcl" > "$work/move_pin.log" 2>&1 \
  || { echo "FAIL could not write the bad database"; exit 1; }
sed -e 's/^LANE_MAX_ROUTING_LAYER *:=.*/LANE_MAX_ROUTING_LAYER := M6/' flow/lane.mk > "$work/lane_m6.mk"
grep -q "LANE_MAX_ROUTING_LAYER := M6" "$work/lane_m6.mk" || { echo "FAIL could not write the bad settings"; exit 1; }

# RUNS
passed=0
failed=0
run() {
  local name=$1 want=$2 database=$3 settings=$4 expect=$5
  CHECK_DB=$database CHECK_SETTINGS=$settings openroad -exit -no_init scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
  local status=$?
  if [[ $want == pass && $status == 0 ]] || [[ $want == fail && $status != 0 ]] && grep -q "$expect" "$work/$name.log"; then
    echo "PASS $name: check exited $status, as expected ($expect)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: check exited $status, expected to $want with '$expect' (see $work/$name.log)"
    failed=$((failed + 1))
  fi
}
run placed pass "$CHECK_DB" flow/lane.mk "check_floorplan: .* passed, 0 failed"
run pin_moved fail "$work/pin_moved.odb" flow/lane.mk "FAIL pins: .*hit_valid"
run routes_on_m6 fail "$CHECK_DB" "$work/lane_m6.mk" "FAIL routing layers"
echo "check_floorplan selftest: $passed passed, $failed failed"
[[ $failed == 0 ]]
