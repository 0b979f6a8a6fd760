#!/bin/sh
# Four-state reset simulation

set -eu

repo=$(cd "$(dirname "$0")/.." && pwd)
out=$repo/build/checks/reset
replace=""
design=design.json
bench=tb
while [ $# -gt 0 ]; do
  case $1 in
    -o) out=$2; shift 2 ;;
    -r) replace="$replace $(readlink -f "$2")"; shift 2 ;;
    -d) design=$2; shift 2 ;;
    -b) bench=$2; shift 2 ;;
    --) shift; break ;;
    *)
      echo "usage: tools/reset_sim.sh [-o DIR] [-d DESIGN_JSON] [-b BENCH_DIR] [-r FILE]... [-- PLUSARGS]" >&2
      echo "  -r FILE replaces the design file of the same name, for a scratch copy" >&2
      echo "  -d and -b name a patched copy's design description and bench folder" >&2
      exit 2
      ;;
  esac
done
mkdir -p "$out"
cd "$repo"

fail() {
  echo "RESET CHECK FAIL: $*"
  exit 1
}

# design files, with any replacements
list=$out/files.f
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$list.design" \
  || fail "cannot read the file list of $design"
: > "$list"
while read -r file; do
  chosen=$file
  for other in $replace; do
    if [ "$(basename "$other")" = "$(basename "$file")" ]; then
      chosen=$other
      echo "reset_sim: $file replaced by $other"
    fi
  done
  [ -f "$chosen" ] || fail "missing $chosen"
  echo "$chosen" >> "$list"
done < "$list.design"
ls "$bench"/macros/*.sv "$bench"/cells/*.sv >> "$list"
[ -f "$bench/reset_check_tb.sv" ] || fail "missing $bench/reset_check_tb.sv"
echo "$bench/reset_check_tb.sv" >> "$list"

command -v poppy > /dev/null || fail "poppy not found"

echo "reset_sim: simulating in four states, log in $out/reset.log"
status=0
poppy sim --timescale 1ns/1ps --top reset_check_tb -f "$list" "$@" > "$out/reset.log" 2>&1 || status=$?
grep "^reset check:" "$out/reset.log" || true
grep -E "RESET CHECK FAIL|Error|error:" "$out/reset.log" | head -12 || true
last=$(grep -E "RESET CHECK (PASS|FAIL)" "$out/reset.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "RESET CHECK PASS" ]; then
  fail "simulator exit $status"
fi
echo "$last"
