#!/bin/bash
# Times a stand-in top through the block's netlist, its view as written and
# its derated view. The derates must cost the derated view at least what they
# cost the netlist and at most a few ps more, and the view as written less.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:?usage: tests/views/run.sh OUT_DIR}
mkdir -p "$out"
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
libraries="$platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
python=${PYTHON:-python3}

run_sta() {
  env TEST_DIR=tests/views LIBS="$libraries" "$@" sta -no_init -no_splash -exit tests/views/views.tcl \
    > "$out/sta.log" 2>&1 || { tail -20 "$out/sta.log"; exit 1; }
}

run_sta STEP=model VIEW="$out/written.lib"
"$python" flow/lane/derate_view.py "$out/written.lib" "$out/derated.lib" --sdc tests/views/constraints.sdc \
  --libraries $libraries
# Each figure is the slack that the derates cost, so the view's own
# inaccuracy at other input slews drops out.
sed '/set_timing_derate/d' tests/views/constraints.sdc > "$out/underated.sdc"
run_sta STEP=time SDC="$out/underated.sdc" VIEW= RESULTS="$out/netlist_base.txt"
run_sta STEP=time SDC=tests/views/constraints.sdc VIEW= RESULTS="$out/netlist_derated.txt"
run_sta STEP=time SDC="$out/underated.sdc" VIEW="$out/written.lib" RESULTS="$out/view_base.txt"
run_sta STEP=time SDC=tests/views/constraints.sdc VIEW="$out/derated.lib" RESULTS="$out/derated_derated.txt"
run_sta STEP=time SDC=tests/views/constraints.sdc VIEW="$out/written.lib" RESULTS="$out/written_derated.txt"
cost() {
  awk 'NR == FNR {base[$1 " " $2] = $3; next} {print $1, $2, base[$1 " " $2] - $3}' "$1" "$2"
}
cost "$out/netlist_base.txt" "$out/netlist_derated.txt" > "$out/netlist.txt"
cost "$out/view_base.txt" "$out/derated_derated.txt" > "$out/derated.txt"
cost "$out/view_base.txt" "$out/written_derated.txt" > "$out/written.txt"

# COMPARISON
# Margin allowed above the netlist's cost, in ps.
margin=${VIEWS_MARGIN:-6}
compare() {
  local view=$1 failed=0
  [ "$(wc -l < "$out/$view.txt")" -eq 4 ] || { echo "views: $view gives $(wc -l < "$out/$view.txt") of 4 figures"; return 1; }
  while read -r name check cost; do
    reference=$(awk -v n="$name" -v c="$check" '$1 == n && $2 == c {print $3}' "$out/netlist.txt")
    [ -n "$reference" ] || { echo "views: no netlist figure for $name $check"; return 1; }
    verdict=$(awk -v s="$cost" -v r="$reference" -v m="$margin" 'BEGIN {
      if (s < r - 0.005) print "OPTIMISTIC"; else if (s > r + m) print "PESSIMISTIC"; else print "PASS" }')
    echo "views: $view view, $name $check, derates cost $cost ps against $reference through the netlist: $verdict"
    [ "$verdict" = PASS ] || failed=1
  done < "$out/$view.txt"
  return $failed
}

compare derated || { echo "views: FAIL, the derated view does not match the netlist"; exit 1; }
if compare written; then
  echo "views: FAIL, the view as written matches the netlist, so the test cannot see a missing derate"
  exit 1
fi
echo "views: PASS"
