#!/bin/bash
# Usage: tools/mutant_proof.sh MUTANT [SCOPE]
#   MUTANT: 94, 96 or none (the unchanged RTL, which must pass)
#   SCOPE:  inflight (ats_inflight alone, the default) or pair (ats_itag and ats_inflight joined as in ats_agent)
# Exit status is that of eqcheck: only 0 is a proof.
set -euo pipefail

MUTANT=${1:?mutant 94, 96 or none}
SCOPE=${2:-inflight}
REPO=$(cd "$(dirname "$0")/.." && pwd)
WORK=${MUTANT_PROOF_DIR:-/var/cache/sopris-ta/mutant_proof}/${MUTANT}_${SCOPE}
LIB_DIR=${FLOW_HOME:?}/platforms/asap7/lib/NLDM
LIBS="$LIB_DIR/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $LIB_DIR/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
      $LIB_DIR/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $LIB_DIR/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
      $LIB_DIR/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"
BUDGET=${MUTANT_PROOF_BUDGET:-600}
UNSET=${MUTANT_PROOF_UNSET:-fixed}             # chosen_after_reset weakens the claim

rm -rf "$WORK" && mkdir -p "$WORK/in" "$WORK/golden" "$WORK/mutant"
WORK=$(realpath "$WORK")
cp "$REPO"/rtl/ats_icg.sv "$REPO"/rtl/ats_itag.sv "$REPO"/rtl/ats_inflight.sv "$WORK/golden/"
cp "$WORK"/golden/*.sv "$WORK/mutant/"

# MUTATION
python3 - "$MUTANT" "$WORK/mutant/ats_inflight.sv" <<'EOF'
import sys
mutant, path = sys.argv[1], sys.argv[2]
edits = {
    '94': ("    if (inv_load) begin\n      central_pasid_q", "    if (1'b1) begin\n      central_pasid_q"),
    '96': ("assign mark_set = (mark_valid & (slot_late ? late_match_q : match_q[e]))",
           "assign mark_set = (mark_valid & (slot_late ? ((e == 10) ? 1'b1 : late_match_q) : match_q[e]))"),
}
if mutant == 'none':
    sys.exit(0)
old, new = edits[mutant]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f'mutant {mutant}: the mutated line is not found exactly once in {path}')
open(path, 'w').write(text.replace(old, new))
EOF

# SCOPE
SOURCES="ats_icg.sv ats_inflight.sv"
TOP=ats_inflight
if [ "$SCOPE" = pair ]; then
  TOP=ats_inv_pair
  SOURCES="ats_icg.sv ats_itag.sv ats_inflight.sv ats_inv_pair.sv"
  python3 - "$REPO/rtl/ats_itag.sv" "$REPO/rtl/ats_inflight.sv" > "$WORK/golden/ats_inv_pair.sv" <<'EOF'
import re, sys
# Every port of both blocks, less the nets that join them, becomes a port of the pair.
inner = {'inv_load', 'inv_pasid', 'inv_pasid_valid', 'inv_base', 'inv_mask', 'inv_end', 'mark_valid', 'mark_itag',
         'mark_any'}
ports, seen = [], set()
for path in sys.argv[1:]:
    head = open(path).read().split(');', 1)[0]
    for direction, width, name in re.findall(r'^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)', head, re.M):
        if name not in inner and name not in seen:
            seen.add(name)
            ports.append(f'  {direction:6} logic {width:28} {name}')
print('// Invalidation tracker and in-flight table, joined as in the agent.')
print('module ats_inv_pair #(\n  parameter int INFLIGHT_ENTRIES = 96,\n  localparam int INDEX_WIDTH     = $clog2(INFLIGHT_ENTRIES)\n) (')
print(',\n'.join(ports))
print(');\n')
print('  logic        inv_load;\n  logic [19:0] inv_pasid;\n  logic        inv_pasid_valid;\n  logic [51:0] inv_base;')
print('  logic [51:0] inv_mask;\n  logic        inv_end;\n  logic        mark_valid;\n  logic [4:0]  mark_itag;')
print('  logic [31:0] mark_any;\n')
print('  ats_itag #(.INFLIGHT_ENTRIES(INFLIGHT_ENTRIES)) u_itag (.*);')
print('  ats_inflight #(.INFLIGHT_ENTRIES(INFLIGHT_ENTRIES)) u_inflight (.*);\n\nendmodule')
EOF
  cp "$WORK/golden/ats_inv_pair.sv" "$WORK/mutant/"
elif [ "$SCOPE" != inflight ]; then
  echo "unknown scope $SCOPE" >&2
  exit 5
fi

# REFERENCE AND MUTATED NETLIST
cd "$WORK"
gatesyn ref --top $TOP --lib $LIB_DIR/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib --threads 4 -o in/golden.v \
  --findings in/golden.v.findings $(printf 'golden/%s ' $SOURCES) > ref.log 2>&1
gatesyn --top $TOP $(printf -- '--lib %s ' $LIBS) --threads 4 --same-polarity -o in/mutant.v \
  $(printf 'mutant/%s ' $SOURCES) > synth.log 2>&1

# PROOF
# Sequential, from one reset tick, registers free. Scan is held in functional mode.
cat > job.yaml <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(printf "'%s', " $LIBS | sed 's/, $//')]
coarse_cells: true
mode: reset
reset: {rst: 1}
reset_cycles: 1
unset_registers: $UNSET
clock: ['clk']
constants: {test_mode_i: 0}
budget_wall_s: $BUDGET
threads: 4
report_json: 'job.json'
log_file: 'job.log'
trace_vcd: 'job.vcd'
EOF
status=0
start=$(date +%s)
timeout $((BUDGET + 300)) eqcheck --config job.yaml > job.out 2>&1 || status=$?
grep -E 'Verdict|Found difference for PO' job.out | sed 's/^\(\[[^]]*\] \)*//' || true
echo "mutant $MUTANT, scope $SCOPE: exit $status after $(( $(date +%s) - start )) s ($WORK/job.out)"
exit $status
