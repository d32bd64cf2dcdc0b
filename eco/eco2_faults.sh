#!/usr/bin/env bash
# Faults written by hand into the injection-count revision's own RTL, each run through the revision's bench.
#
# Each fault is a sed edit of one file of the patched copies (make eco2-src). It is made in a copy of its own under
# build/ats_eco2/faults/<name>, beside copies of the files that the bench run reads, and judged there by
# `signoff run --only bench`. A fault is caught when the bench fails. The script stops with status 2 when an edit
# does not change its file or a bench run gives no verdict, and ends with status 1 when a fault is not caught, with
# the table in build/ats_eco2/faults/faults.txt either way. Usage: eco/eco2_faults.sh [THREADS] [NAME...]
set -u
cd "$(dirname "$0")/.."

threads=${1:-4}
shift || true
src=build/ats_eco2/src
root=build/ats_eco2/faults
[ -f $src/.patched ] || { echo "eco2_faults: no patched copies; run make eco2-src first"; exit 2; }
[ -f build/ats_eco/constraints/ats_func.sdc ] || { echo "eco2_faults: no late ECO constraints; run make eco2-src"; exit 2; }
mkdir -p $root
table=$root/faults.txt
: > $table
missed=0

# NAME FILE SED-EXPRESSION: what the fault does, in the name.
faults=(
  "ctx_ur_counted|ats_complete.sv|s/valid7 & act_any & ~record7.ctx_ur/valid7 \\& act_any/"
  "valid_ignored|ats_complete.sv|s/valid7 & act_any & ~record7.ctx_ur/act_any \\& ~record7.ctx_ur/"
  "no_core_clear|ats_config_regs.sv|/inject_count_q     <= '0;/d"
  "race_not_counted|ats_inject.sv|s/(action3_q <= ACTION_RACE);/(action3_q < ACTION_RACE);/"
  "ur_not_counted|ats_inject.sv|s/(action3_q >= ACTION_UR) & (action3_q <= ACTION_RACE)/(action3_q > ACTION_UR) \\& (action3_q <= ACTION_RACE)/"
  "codes_6_7_counted|ats_inject.sv|s/(action3_q >= ACTION_UR) & (action3_q <= ACTION_RACE)/(action3_q >= ACTION_UR)/"
  "schedule_not_applied|ats_inject.sv|s/any4_q   <= apply3_q & /any4_q   <= /"
  "empty_strip_not_counted|ats_inject.sv|s/(action3_q <= ACTION_RACE);/(action3_q <= ACTION_RACE) \\& ~((action3_q == ACTION_STRIP) \\& (strip3_q == 4'd0));/"
  "one_edge_early|ats_config_regs.sv|s/inject_count_q + 16'(inject_inc_q)/inject_count_q + 16'(inject_inc)/"
  "one_edge_late|ats_config_regs.sv|s/^  logic               inject_inc_q;/  logic               inject_inc_q;\\n  logic               inject_inc_d;/;s/inject_inc_q       <= inject_inc;/inject_inc_d <= inject_inc; inject_inc_q <= inject_inc_d;/"
  "wrap_at_15_bits|ats_config_regs.sv|s/inject_count_q + 16'(inject_inc_q)/{1'b0, inject_count_q[14:0] + 15'(inject_inc_q)}/"
  "upper_half_not_zero|ats_config_regs.sv|s/read_value |= {16'd0, inject_count_q};/read_value |= {inject_count_q, inject_count_q};/"
  "not_decoded|ats_config_regs.sv|s/ADDR_INJECT:      select\\[SEL_INJECT\\] = 1'b1;/ADDR_INJECT:      select = '0;/"
)

for entry in "${faults[@]}"; do
  IFS='|' read -r name file edit <<< "$entry"
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then continue; fi
  work=$root/$name
  rm -rf "$work" && mkdir -p "$work/build/ats_eco2" "$work/build/ats_eco" "$work/doc" "$work/flow" "$work/rtl"
  cp -r rtl/macros "$work/rtl/"
  cp -r $src "$work/build/ats_eco2/"
  cp -r build/ats_eco/constraints "$work/build/ats_eco/"
  cp -r signoff "$work/" && cp design_eco2.json "$work/" && cp doc/interface.rst "$work/doc/" && cp flow/config.tcl "$work/flow/"
  sed -i "$edit" "$work/$src/rtl/$file"
  if cmp -s "$src/rtl/$file" "$work/$src/rtl/$file"; then
    echo "eco2_faults: the edit of $name did not change $file"
    exit 2
  fi
  diff "$src/rtl/$file" "$work/$src/rtl/$file" > "$work/fault.diff"
  (cd "$work" && signoff run signoff/ats_eco2.toml --only bench -j "$threads" --out build/bench > bench.log 2>&1)
  verdict=$(grep -E '^(PASS|FAIL) +bench ' "$work/bench.log" | awk '{print $1}')
  case "$verdict" in
    FAIL) runs=$(grep -oE 'fail run/test=[a-z_]+(,seed=[0-9]+)?' "$work/bench.log" | sed 's|fail run/||' | tr '\n' ' ')
          printf '%-26s caught   %s\n' "$name" "$runs" | tee -a $table ;;
    PASS) printf '%-26s MISSED   the bench passes\n' "$name" | tee -a $table
          missed=$((missed + 1)) ;;
    *)    echo "eco2_faults: no bench verdict for $name (see $work/bench.log)"
          exit 2 ;;
  esac
done
total=$(wc -l < $table)
[ "$total" -gt 0 ] || { echo "eco2_faults: no fault selected"; exit 2; }
echo "eco2_faults: $((total - missed)) of $total faults caught" | tee -a $table
[ "$missed" -eq 0 ]
