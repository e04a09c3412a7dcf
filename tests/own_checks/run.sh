#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:?usage: tests/own_checks/run.sh OUT_DIR}
python=${PYTHON:-python3}
sta=$(command -v sta) || { echo "FAIL own-checks-selftest: sta not found"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
project=$(pwd)

# STAND-IN FOR STA
# The summary runs in the real sta. A timing session writes the summary's
# good data through its corner's edit, or stops when STOP_CORNER names it.
cat > "$out/sta" <<EOF
#!/bin/bash
if [ -n "\${FLAT_SUMMARY:-}" ]; then exec $sta "\$@"; fi
if [ "\${STOP_CORNER:-}" = "\$FLAT_CORNER" ]; then echo "Error: stand-in session stopped"; exit 1; fi
case "\$FLAT_CORNER" in
  SS) sed "\${EDIT_SS:-}" $project/scripts/flat_timing.selftest.slow.data > "\$FLAT_DATA" ;;
  FF) sed "\${EDIT_FF:-}" $project/scripts/flat_timing.selftest.fast.data > "\$FLAT_DATA" ;;
  *) echo "Error: no corner"; exit 1 ;;
esac
EOF
chmod +x "$out/sta"

# ROWS
rows() {
  for item in "$@"; do
    printf '%-33s %s\n' "flat_timing.$item" "stand-in row"
  done
}
FOUR="skew broadcast_setup load_bus_setup whole_design_hold"

# EDITS
# Each makes one item of the good data fail, as in flow/checks.mk.
SKEW='s/ 100\.0 / 100.1 /'
STALL_SETUP='s/ 291\.4\>/ -0.1/g'
BROADCAST_SETUP='s/ 12\.3\>/ -66.2/g'
LOAD_SETUP='s/ 4\.7\>/ -26.3/g'
DESIGN_HOLD='s/{2\.2 /{-66.5 /'
MISSING_FIGURE='s/ worst 301\.5//'

# MAKE OWN-CHECKS ON FLAT TIMING
# run_case NAME VERDICT EXIT ROWS... -- ENVIRONMENT...
failures=0
run_case() {
  local name=$1 verdict=$2 expected_exit=$3
  shift 3
  local table=()
  while [ $# -gt 0 ] && [ "$1" != -- ]; do table+=("$1"); shift; done
  shift
  local dir=$out/$name
  mkdir -p "$dir"
  rows "${table[@]}" > "$dir/pending"
  env "$@" make --no-print-directory own-checks OWN_CHECKS=flat-timing STA="$out/sta" \
    OWN_PENDING="$dir/pending" OWN_DIR="$dir/own" FLAT_DIR="$dir/flat" PYTHON="$python" > "$dir/make.log" 2>&1
  local status=$?
  local line
  line=$(head -1 "$dir/own/summary.txt" 2>/dev/null)
  local ok=1
  [ "${line%% *}" = "$verdict" ] || ok=0
  if [ "$expected_exit" = 0 ]; then [ $status -eq 0 ] || ok=0; else [ $status -ne 0 ] || ok=0; fi
  if [ $ok = 1 ]; then
    echo "PASS $name: $line (exit $status)"
  else
    echo "FAIL $name: expected $verdict with exit $expected_exit, got '${line:-no summary}' (exit $status), see $dir"
    failures=$((failures + 1))
  fi
}

run_case good-data-listed FAIL 1 $FOUR -- EDIT_SS= EDIT_FF=
run_case good-data-unlisted PASS 0 -- EDIT_SS= EDIT_FF=
run_case stall-setup-unlisted FAIL 1 $FOUR -- EDIT_SS="$STALL_SETUP" EDIT_FF=
run_case session-stops FAIL 1 $FOUR -- STOP_CORNER=SS EDIT_SS= EDIT_FF=
run_case skew-only FAIL 1 $FOUR -- EDIT_SS="$SKEW" EDIT_FF=
run_case four-listed OPEN 0 $FOUR -- \
  EDIT_SS="$SKEW; $BROADCAST_SETUP; $LOAD_SETUP; $DESIGN_HOLD" EDIT_FF=
run_case row-without-item FAIL 1 $FOUR "" -- \
  EDIT_SS="$SKEW; $BROADCAST_SETUP; $LOAD_SETUP; $DESIGN_HOLD" EDIT_FF=
run_case missing-figure FAIL 1 broadcast_setup -- EDIT_SS= EDIT_FF="$MISSING_FIGURE"

# CHECK WITHOUT ITEMS
verdict_case() {
  local name=$1 expected=$2 status=$3 table=$4
  local dir=$out/$name
  mkdir -p "$dir"
  printf 'PASS something\n' > "$dir/log"
  printf '%s' "$table" > "$dir/pending"
  local line
  line=$("$python" scripts/own_verdict.py --check check-views-derate --log "$dir/log" --status "$status" \
    --pending "$dir/pending" | head -1)
  if [ "${line%% *}" = "$expected" ]; then
    echo "PASS $name: $line"
  else
    echo "FAIL $name: expected $expected, got '$line'"
    failures=$((failures + 1))
  fi
}
verdict_case plain-passes PASS 0 ""
verdict_case plain-fails FAIL 2 ""
verdict_case plain-listed FAIL 2 "check_views_derate.views stand-in row
"

if [ $failures -gt 0 ]; then
  echo "own-checks-selftest: FAIL, $failures cases"
  exit 1
fi
echo "own-checks-selftest: PASS"
