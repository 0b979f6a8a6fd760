#!/bin/sh
# Four-state reset simulation

set -eu

repo=$(cd "$(dirname "$0")/.." && pwd)
out=$repo/build/checks/reset
replace=""
design=design.json
bench=tb
netlist=""
threads=4
while [ $# -gt 0 ]; do
  case $1 in
    -o) out=$2; shift 2 ;;
    -r) replace="$replace $(readlink -f "$2")"; shift 2 ;;
    -d) design=$2; shift 2 ;;
    -b) bench=$2; shift 2 ;;
    -n) netlist=$(readlink -f "$2"); shift 2 ;;
    -j) threads=$2; shift 2 ;;
    --) shift; break ;;
    *)
      echo "usage: tools/reset_sim.sh [-o DIR] [-d DESIGN_JSON] [-b BENCH_DIR] [-r FILE]... [-n NETLIST] [-j THREADS] [-- PLUSARGS]" >&2
      echo "  -r FILE replaces the design file of the same name, for a scratch copy" >&2
      echo "  -d and -b name a patched copy's design description and bench folder" >&2
      echo "  -n simulates a netlist in place of the design's RTL, with cells from Liberty and no delays" >&2
      exit 2
      ;;
  esac
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
cd "$repo"

fail() {
  echo "RESET CHECK FAIL: $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
list=$out/files.f
: > "$list"
options=""

if [ -z "$netlist" ]; then
  # design files, with any replacements
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$list.design" \
    || fail "cannot read the file list of $design"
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
else
  [ -f "$netlist" ] || fail "no netlist $netlist"
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  command -v gatesyn > /dev/null || fail "gatesyn not found"
  platform=$FLOW_HOME/platforms/asap7
  mkdir -p "$out/models"

  # cell functions from the slow-corner Liberty files of every threshold flavour
  echo "reset_sim: cell models from Liberty for $netlist"
  libs=""
  for file in "$platform"/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*; do
    case $file in
      *SRAM*|*FAKE*) ;;
      *) libs="$libs --lib $file" ;;
    esac
  done
  gatesyn models $libs -o "$out/models/cells.v" > "$out/models/models.log" 2>&1 \
    || fail "model generation failed, see $out/models/models.log"

  # Clock gates take the project's model under each gate name, and cells without signal pins an empty module.
  extra=$out/models/extra.v
  : > "$extra"
  masters=$(python3 - "$netlist" << 'EOF'
import re, sys
text = open(sys.argv[1]).read()
names = set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?[^\s(]+\s*\(", text, re.M))
print("\n".join(sorted(names - {"module", "input", "output", "wire", "assign", "inout"})))
EOF
  ) || fail "cannot list the cells of $netlist"
  for master in $masters; do
    if grep -q "^module $master\b" "$out/models/cells.v" "$bench"/cells/*.sv "$bench"/macros/*.sv 2> /dev/null; then
      continue
    fi
    case $master in
      sbvh_builder) ;;
      ICG*) sed "s/ICGx2_ASAP7_75t_L/$master/" "$bench/cells/ICGx2_ASAP7_75t_L.sv" >> "$extra" ;;
      FILLER*|TAPCELL*|DECAP*) echo "module $master; endmodule" >> "$extra" ;;
      *) fail "no simulation model for $master" ;;
    esac
  done
  printf '%s\n' "$netlist" "$out/models/cells.v" "$extra" >> "$list"

  # Shift past the longest chain. The 16 chains are balanced to within one flop, and the
  # spare flops on no chain only lengthen the shift. A netlist from before scan insertion
  # takes the bench's own shift, as the RTL does.
  options="-nospecify +netlist=1"
  flops=$(grep -cE "^ *SDFH" "$netlist" || true)
  if [ "$flops" -gt 0 ]; then
    shift_cycles=$(( (flops + 15) / 16 + 16 ))
    echo "reset_sim: $flops scan flops, $shift_cycles shift cycles"
    options="$options +shift_cycles=$shift_cycles"
  else
    echo "reset_sim: no scan flops in $netlist, so the shift only clocks the logic"
  fi
fi

ls "$bench"/macros/*.sv "$bench"/cells/*.sv >> "$list"
[ -f "$bench/reset_check_tb.sv" ] || fail "missing $bench/reset_check_tb.sv"
echo "$bench/reset_check_tb.sv" >> "$list"

echo "reset_sim: simulating in four states, log in $out/reset.log"
status=0
poppy sim --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" $options --top reset_check_tb -f "$list" "$@" \
  > "$out/reset.log" 2>&1 || status=$?
grep "^reset check:" "$out/reset.log" || true
grep -E "RESET CHECK FAIL|Error|error:" "$out/reset.log" | head -12 || true
last=$(grep -E "RESET CHECK (PASS|FAIL)" "$out/reset.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "RESET CHECK PASS" ]; then
  fail "simulator exit $status"
fi
echo "$last"
