#!/bin/sh
set -e
if [ $# -lt 1 ]; then
  echo "usage: build.sh OUTPUT_DIR [FILE...]  (a FILE replaces the rtl/ file of its name)" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
shift
mkdir -p "$out"
own=""
for file in "$@"; do
  own="$own $(basename "$file")"
done
sources="$root/rtl/rtu_pkg.sv"
for file in "$@"; do
  case "$file" in
    *_pkg.sv) sources="$file $sources" ;;
    *) sources="$sources $file" ;;
  esac
done
for file in "$root"/rtl/*.sv; do
  name=$(basename "$file")
  case " $own rtu_pkg.sv " in
    *" $name "*) ;;
    *) sources="$sources $file" ;;
  esac
done
cd "$out"
verilator --binary --timing -j 2 --assert -O2 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  ${HUB_LANES:+-GNUM_LANES=$HUB_LANES} $sources "$root/tests/hub/hub_tb.sv" --top-module hub_tb -o hub > build.log 2>&1 || { tail -30 build.log; exit 1; }
