#!/bin/bash
# Equivalence of surviving mutants with the RTL

# Each mutant is applied to a copy of rtl/, and the copy is proved equal at the
# ports, from reset, to a netlist synthesized from rtl/, which is first proved
# equal to rtl/ in the same way. Only exit 0 of eqcheck is a pass: 1 is a
# difference and 2 no answer within the budget.

set -u

REPO=$(cd "$(dirname "$0")/.." && pwd)
WORK=$(readlink -m "${PROOF_DIR:-$REPO/build/mutant_proofs}")
SYNTH=$WORK/synth
BUDGET_S=${PROOF_BUDGET_S:-1800}
THREADS=${PROOF_THREADS:-3}
LIB_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
NAMES=${*:-"read_valid_reset vertex_buffer_reset conv_axis_hold"}

# synthesize rtl/ with the flow's own rule
mkdir -p "$WORK"
echo "synthesis of rtl/ into $SYNTH"
if ! make -C "$REPO" -s SYNTH_DIR="$SYNTH" NUM_CORES="$THREADS" "$SYNTH/sbvh_builder.v"; then
  echo "FAIL: synthesis"
  exit 1
fi
RTL_FILES=$(cd "$REPO" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
LIBS=$(ls "$LIB_DIR"/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* "$LIB_DIR"/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)
LIBS="$LIBS $LIB_DIR/fakeram_256x128.lib $LIB_DIR/fakeram7_256x32.lib $LIB_DIR/fakeram7_64x256.lib"

# Apply one mutant to a copy of the RTL. The text must match exactly once, so a
# changed source stops the proof rather than proving something else.
apply_mutant() {
  local name=$1
  local copy=$2
  python3 - "$name" "$copy" <<'EOF'
import sys

name, copy = sys.argv[1], sys.argv[2]
mutants = {
    # bit 0 of the reset value of rd_data_valid inverted
    "read_valid_reset": ("rtl/ref_buffer.sv",
                         "      reader_q1 <= '0;\n      rd_data_valid <= '0;\n",
                         "      reader_q1 <= '0;\n      rd_data_valid <= 2'b01;\n"),
    # the vertex buffer never reset
    "vertex_buffer_reset": ("rtl/sbvh_builder.sv",
                            "    .rst           (rst_vertex_buffer),\n",
                            "    .rst           (1'b0),\n"),
    # conv_axis[1] cleared in place of held while no conversion runs
    "conv_axis_hold": ("rtl/setup.sv",
                       "      conv_axis <= conv_axis + 2'd1;\n    end\n  end\n",
                       "      conv_axis <= conv_axis + 2'd1;\n    end else begin\n"
                       "      conv_axis[1] <= 1'b0;\n    end\n  end\n"),
}
if name not in mutants:
    sys.exit("unknown mutant %s" % name)
path, old, new = mutants[name]
text = open(copy + "/" + path).read()
if text.count(old) != 1:
    sys.exit("%s: the text of mutant %s is found %d times" % (path, name, text.count(old)))
open(copy + "/" + path, "w").write(text.replace(old, new))
EOF
}

# Prove one RTL tree equal to the netlist, in its own folder with the inputs below it.
prove() {
  local name=$1
  local source=$2
  local folder=$WORK/$name
  local status
  mkdir -p "$folder/inputs"
  echo "$name: reference of $source"
  if ! (cd "$source" && gatesyn ref --top sbvh_builder $(printf -- '--lib %s ' $LIBS) --threads 1 \
          --findings "$folder/inputs/findings.txt" -o "$folder/inputs/reference.v" $RTL_FILES) \
          > "$folder/reference.log" 2>&1; then
    tail -n 20 "$folder/reference.log"
    echo "$name: FAIL, no reference"
    return 1
  fi
  cp "$SYNTH/sbvh_builder.v" "$folder/inputs/netlist.v"

  # Both resets are held for 8 cycles, through the synchronizers and the
  # units' reset flops, and every input is free afterwards.
  {
    echo "input_paths:"
    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
    echo "verilog_design1_top: 'sbvh_builder'"
    echo "verilog_design2_top: 'sbvh_builder'"
    echo "liberty_files: [$(printf "'%s', " $LIBS | sed 's/, $//')]"
    echo "mode: reset"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['core_clk']"
    echo "constants: {scan_en: 0}"
    echo "reset: {rst_n: 0, por_n: 0}"
    echo "reset_cycles: 8"
    echo "hints: ['$SYNTH/stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $BUDGET_S"
    echo "report_json: 'report.json'"
  } > "$folder/job.yaml"

  echo "$name: eqcheck, budget $BUDGET_S s"
  (cd "$folder" && eqcheck --config job.yaml > eqcheck.log 2>&1)
  status=$?
  grep -E "Verdict|Found difference|not decided" "$folder/eqcheck.log" | cut -c1-400
  echo "$name: eqcheck exit $status"
  return $status
}

# the netlist against rtl/
failed=0
if ! prove original "$REPO"; then
  echo "FAIL: the netlist is not proved equal to rtl/, so no mutant can be judged"
  exit 1
fi

# each mutant against the netlist
for name in $NAMES; do
  rm -rf "$WORK/$name.rtl"
  mkdir -p "$WORK/$name.rtl"
  cp -r "$REPO/rtl" "$WORK/$name.rtl/rtl"
  if ! apply_mutant "$name" "$WORK/$name.rtl"; then
    echo "$name: FAIL, mutant not applied"
    failed=$((failed + 1))
    continue
  fi
  if ! prove "$name" "$WORK/$name.rtl"; then
    failed=$((failed + 1))
  fi
done

if [ $failed -gt 0 ]; then
  echo "FAIL: $failed of $(echo $NAMES | wc -w) mutants not proved equivalent"
  exit 1
fi
echo "PASS: every mutant proved equivalent"
