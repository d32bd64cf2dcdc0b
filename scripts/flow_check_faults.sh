#!/usr/bin/env bash
# Usage: flow_check_faults.sh REPORT DESIGN FOLDER [PENDING]
# Runs flow/flow_check.py on copies of a final timing report, each with one fault written in, and ends with
# status 1 unless the report as it stands passes and every fault is judged as expected. The copies are judged
# against the list of open items (signoff/pending by default), and one case adds a row that lists its fault.
set -u
cd "$(dirname "$0")/.."

report=$1
design=$2
folder=$3
pending=${4:-signoff/pending}
python=${PYTHON:-python3}

if [ ! -s "$report" ]; then
  echo "flow-check-faults: no report $report"
  exit 1
fi
rm -rf "$folder" && mkdir -p "$folder" || exit 1
cp "$pending" "$folder/pending" || exit 1
{ cat "$pending"; echo "$design:routing:router_violations three spacing violations written in by the fault run"; } \
  > "$folder/pending.listed"

runs=0
caught=0

# Name, sed program, pending list, expected exit status, and a line that the check must print
fault() {
  local name=$1 program=$2 list=$3 expected=$4 line=$5
  local copy=$folder/$name.rpt
  runs=$((runs + 1))
  sed -E "$program" "$report" > "$copy"
  if [ -n "$program" ] && cmp -s "$report" "$copy"; then
    echo "flow-check-faults: $name: the fault was not written in"
    return
  fi
  "$python" flow/flow_check.py --design "$design" --report "$copy" --pending "$folder/$list" > "$folder/$name.log" 2>&1
  local status=$?
  if [ "$status" = "$expected" ] && grep -q -E "$line" "$folder/$name.log"; then
    caught=$((caught + 1))
    echo "flow-check-faults: $name: exit $status as expected: $(grep -E "$line" "$folder/$name.log" | head -1)"
  else
    echo "flow-check-faults: $name: exit $status, expected $expected with '$line'"
    sed 's/^/  /' "$folder/$name.log"
  fi
}

# UNCHANGED
fault unchanged '' pending 0 '^flow-check: PASS, 0 unlisted misses$'

# COUNTS
fault router_violations 's/^router violations [0-9]+$/router violations 3/' pending 1 \
  '^flow-check: router violations 3, NOT LISTED$'
fault router_violations_listed 's/^router violations [0-9]+$/router violations 3/' pending.listed 0 \
  '^flow-check: router violations 3, listed: three spacing'
fault wiring_faults 's/^wiring faults [0-9]+$/wiring faults 2/' pending 1 \
  '^flow-check: wiring faults 2, NOT LISTED$'

# SLACK
fault negative_setup 's/^(slack setup +func +SS +)[-0-9.]+ ps/\1-3.0 ps/' pending 1 \
  '^flow-check: setup/func/SS +-3\.0 ps +MISSED$'
fault negative_hold 's/^(slack hold +shift +FF +)[-0-9.]+ ps/\1-0.4 ps/' pending 1 \
  '^flow-check: hold/shift/FF +-0\.4 ps +MISSED$'

# MISSING OR UNREADABLE SECTIONS
fault no_hold_shift_ff '/^slack hold +shift +FF /d' pending 1 'cannot judge: .*no slack for hold/shift/FF$'
fault no_router_violations '/^router violations /d' pending 1 'cannot judge: .*no line of router violations$'
fault no_wiring_faults '/^wiring faults /d' pending 1 'cannot judge: .*no line of wiring faults$'
fault unreadable_count 's/^router violations [0-9]+$/router violations 3 on M2/' pending 1 \
  'cannot judge: .*unreadable count: router violations 3 on M2$'
fault repeated_count 's/^(wiring faults [0-9]+)$/\1\n\1/' pending 1 'cannot judge: .*second line of wiring faults$'

echo "flow-check-faults: $caught of $runs cases judged as expected"
[ "$caught" = "$runs" ]
