#!/bin/sh
# Scan shift simulation of a netlist

set -eu

repo=$(cd "$(dirname "$0")/.." && pwd)
out=$repo/build/checks/scan
if [ "${1:-}" = "-o" ]; then
  out=$2
  shift 2
fi
[ $# -ge 1 ] || { echo "usage: tools/scan_sim.sh [-o DIR] NETLIST [PLUSARGS]" >&2; exit 2; }
netlist=$(readlink -f "$1")
shift
mkdir -p "$out/models"

fail() {
  echo "SCAN CHECK FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in laypnr gatesyn poppy; do
  command -v $tool > /dev/null || fail "$tool not found"
done
platform=$FLOW_HOME/platforms/asap7

# trace the chains in the layout tool
lef=$platform/lef
export SCAN_NETLIST="$netlist"
export SCAN_CHAINS="$out/chains.txt"
export SCAN_MASTERS="$out/masters.txt"
export SCAN_LEFS="${SCAN_LEFS:-$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/fakeram_256x128.lef $lef/fakeram7_256x32.lef $lef/fakeram7_64x256.lef}"
rm -f "$SCAN_CHAINS"
echo "scan_sim: tracing the chains of $netlist"
status=0
laypnr -exit -no_init "$repo/scripts/scan_chains.tcl" > "$out/trace.log" 2>&1 || status=$?
grep -E "^scan trace: [0-9]|scan flops on|SCAN CHECK FAIL|ERROR" "$out/trace.log" || true
[ "$status" -eq 0 ] && [ -s "$SCAN_CHAINS" ] || fail "chain trace failed, see $out/trace.log"

# Models without delays from the slow-corner Liberty files of every threshold flavour.
echo "scan_sim: cell models from Liberty"
libs=""
for file in "$platform"/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib*; do
  case $file in
    *SRAM*|*FAKE*) ;;
    *) libs="$libs --lib $file" ;;
  esac
done
gatesyn models $libs -o "$out/models/cells.v" > "$out/models/models.log" 2>&1 || fail "model generation failed, see $out/models/models.log"

# Clock gates get the project's model under each gate name, and cells without signal pins an empty module.
extra=$out/models/extra.v
: > "$extra"
while read -r master pins; do
  if grep -q "^module $master\b" "$out/models/cells.v" "$repo"/tb/cells/*.sv "$repo"/tb/macros/*.sv 2> /dev/null; then
    continue
  fi
  case $master in
    ICG*) sed "s/ICGx2_ASAP7_75t_L/$master/" "$repo/tb/cells/ICGx2_ASAP7_75t_L.sv" >> "$extra" ;;
    *)
      [ "$pins" -eq 0 ] || fail "no simulation model for $master"
      echo "module $master; endmodule" >> "$extra"
      ;;
  esac
done < "$SCAN_MASTERS"

# simulate from an unknown start, without delays
echo "scan_sim: shifting, log in $out/scan.log"
cd "$repo"
status=0
poppy sim --timescale 1ns/1ps -nospecify --top scan_shift_tb "$netlist" "$out/models/cells.v" "$extra" \
  tb/cells/ICGx2_ASAP7_75t_L.sv tb/macros/*.sv tb/scan_shift_tb.sv +chains="$SCAN_CHAINS" "$@" \
  > "$out/scan.log" 2>&1 || status=$?
grep "^scan check:" "$out/scan.log" || true
grep -E "SCAN CHECK FAIL|Error|error:" "$out/scan.log" | head -12 || true
last=$(grep -E "SCAN CHECK (PASS|FAIL)" "$out/scan.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "SCAN CHECK PASS" ]; then
  fail "simulator exit $status"
fi
echo "$last"
