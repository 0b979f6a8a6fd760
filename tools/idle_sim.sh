#!/bin/sh
# Idle simulation of a netlist: reset, then every net dumped over an idle window
#
# usage: tools/idle_sim.sh [-o DIR] [-s SEED] NETLIST
# Writes DIR/idle.vcd and DIR/idle.log. The netlist starts from a random state drawn
# with SEED, so that no clock gate enable is unknown, and runs with the cells'
# functions from the slow-corner Liberty files and no delays.

set -eu

repo=$(cd "$(dirname "$0")/.." && pwd)
out=$repo/build/idle_power/sim
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    -o) out=$2; shift 2 ;;
    -s) seed=$2; shift 2 ;;
    *) break ;;
  esac
done
[ $# -eq 1 ] || { echo "usage: tools/idle_sim.sh [-o DIR] [-s SEED] NETLIST" >&2; exit 2; }
netlist=$(readlink -f "$1")
mkdir -p "$out/models"
out=$(cd "$out" && pwd)

fail() {
  echo "IDLE RUN FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in gatesyn poppy; do
  command -v $tool > /dev/null || fail "$tool not found"
done
platform=$FLOW_HOME/platforms/asap7

# cell functions from the slow-corner Liberty files of every threshold flavour
echo "idle_sim: cell models from Liberty"
libs=""
for file in "$platform"/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*; do
  case $file in
    *SRAM*|*FAKE*) ;;
    *) libs="$libs --lib $file" ;;
  esac
done
gatesyn models $libs -o "$out/models/cells.v" > "$out/models/models.log" 2>&1 \
  || fail "model generation failed, see $out/models/models.log"

# Clock gates take the project's model under each gate name; fill, tap and decap
# cells, which have no signal pin, an empty module. Any other cell without a model fails.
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
  if grep -q "^module $master\b" "$out/models/cells.v" "$repo"/tb/cells/*.sv "$repo"/tb/macros/*.sv 2> /dev/null; then
    continue
  fi
  case $master in
    sbvh_builder) ;;
    ICG*) sed "s/ICGx2_ASAP7_75t_L/$master/" "$repo/tb/cells/ICGx2_ASAP7_75t_L.sv" >> "$extra" ;;
    FILLER*|TAPCELL*|DECAP*) echo "module $master; endmodule" >> "$extra" ;;
    *) fail "no simulation model for $master" ;;
  esac
done

echo "idle_sim: simulating from random start $seed, log in $out/idle.log"
status=0
(cd "$out" && poppy sim --timescale 1ns/1ps -nospecify --top idle_power_tb \
  --two-state=random:"$seed" --two-state-module sbvh_builder \
  "$netlist" "$out/models/cells.v" "$extra" "$repo/tb/cells/ICGx2_ASAP7_75t_L.sv" \
  "$repo"/tb/macros/*.sv "$repo/scripts/idle_power_tb.sv") > "$out/idle.log" 2>&1 || status=$?
grep "^idle window" "$out/idle.log" || true
last=$(grep -E "IDLE RUN (PASS|FAIL)" "$out/idle.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "IDLE RUN PASS" ] || [ ! -s "$out/idle.vcd" ]; then
  grep -E "IDLE RUN FAIL|Error|error:" "$out/idle.log" | head -12 || true
  fail "simulator exit $status, see $out/idle.log"
fi
echo "$last"
