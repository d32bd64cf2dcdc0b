#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/model
threads=4
limit=600

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: FAIL, $tool not found"
    exit 2
  fi
done
mkdir -p "$out" || exit 2

# BUILD AND RUN
# check NAME MODEL: compile MODEL into $out/NAME and run it, leaving $out/NAME.log
check() {
  local name=$1 model=$2
  rm -f "$out/$name" "$out/$name.c" "$out/$name.log"
  if ! rumur --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$model" \
      > "$out/$name.log" 2>&1; then
    echo "rumur failed" >> "$out/$name.log"
    return 2
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$out/$name.log" 2>&1; then
    echo "cc failed" >> "$out/$name.log"
    return 2
  fi
  timeout "$limit" "$out/$name" >> "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    echo "timed out after $limit s" >> "$out/$name.log"
    return 2
  fi
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    return 0
  fi
  return 1
}

# first line that names the error, or the last line of the log
reason() {
  local log=$1
  local line
  line=$(grep -m1 -E "Assertion failed|invariant .* failed|deadlock|liveness|undefined|rumur failed|cc failed|timed out" "$log")
  [ -n "$line" ] || line=$(tail -n 1 "$log")
  echo "$line" | sed -e 's/^[[:space:]]*//' -e 's|^[^ ]*\.m:[0-9.-]*: ||' -e 's|Assertion failed: [^ ]*: |assertion: |'
}

summary() {
  grep -oE "[0-9]+ states, [0-9]+ rules fired in [0-9]+s" "$1" | head -n 1
}

# FAULTS
# mutate NAME MODEL SED-SCRIPT: write a copy of MODEL with one fault into $out/broken/NAME.m
mutate() {
  local name=$1 model=$2 script=$3
  mkdir -p "$out/broken"
  sed -e "$script" "$model" > "$out/broken/$name.m"
  if cmp -s "$model" "$out/broken/$name.m"; then
    echo "$name: FAIL, the fault did not apply"
    return 1
  fi
}

# expect NAME MODEL MESSAGE SED-SCRIPT: the broken copy must fail with MESSAGE
expect() {
  local name=$1 model=$2 message=$3 script=$4
  mutate "$name" "$model" "$script" || return 1
  check "$name" "$out/broken/$name.m"
  local status=$?
  local why
  why=$(reason "$out/$name.log")
  if [ "$status" -eq 1 ] && grep -qF "$message" "$out/$name.log"; then
    echo "$name: fails as expected, $why"
    return 0
  fi
  echo "$name: FAIL, expected \"$message\", got: $why"
  return 1
}

pipeline=$here/ats_pipeline.m
messages=$here/ats_messages.m

# Two entries can never park an undelayed completion behind another, so the pipeline is also checked at three
# entries with one ITag.
pipeline3=$out/ats_pipeline_3.m
sed -e 's/^  ENTRIES : 2;/  ENTRIES : 3;/' -e 's/^  ITAGS   : 2;/  ITAGS   : 1;/' "$pipeline" > "$pipeline3"
if [ "$(grep -cE '^  (ENTRIES : 3|ITAGS   : 1);' "$pipeline3")" -ne 2 ]; then
  echo "ats_pipeline_3: FAIL, the size did not apply"
  exit 2
fi

# BROKEN COPIES
# run.sh broken: each copy must fail with its own message
if [ "${1:-}" = "broken" ]; then
  bad=0

  expect pipeline-mark-first-cycle "$pipeline" \
    "translation that matched an invalidation left with permissions" \
    's/      if ireq_up & c.entry\[e\].match then/      if first \& c.entry[e].match then/; s/          if ireq_up then/          if first then/' \
    || bad=1
  expect pipeline-free-early "$pipeline" \
    "ITag freed while a translation holds its mark" \
    's/c.itag\[i\].state = ISSUED & c.itag\[i\].settled & !c.itag\[i\].reduced/c.itag[i].state = ISSUED \& !c.itag[i].reduced/' \
    || bad=1
  expect pipeline-raise-over-offer "$pipeline" \
    "completion with permissions left after the Invalidate Request of its page was presented" \
    's/  return c.inv.phase = PRESENT & (c.inv.raised | !blocked(c));/  return c.inv.phase = PRESENT;/' \
    || bad=1
  expect pipeline-clear-offer "$pipeline" \
    "offered completion changed before its transfer" \
    '/        n.entry\[e\].match := c.inv.page = c.entry\[e\].page;/a\        if c.entry[e].stage = OUTPUT \& n.entry[e].match then n.entry[e].payload := false; end;' \
    || bad=1
  expect pipeline-pass-parked "$pipeline3" \
    "undelayed completions left out of order" \
    's/      elsif output_free & !read_go & !older then/      elsif output_free \& !read_go then/' \
    || bad=1
  expect pipeline-sticky-reduction "$pipeline" \
    "pipeline drains" \
    's/    n.itag\[i\].reduced := exists e/    n.itag[i].reduced := c.itag[i].reduced | exists e/' \
    || bad=1
  expect pipeline-free-unchecked "$pipeline" \
    "marks only under ITags in use" \
    's/c.itag\[i\].state = ISSUED & c.itag\[i\].settled & /c.itag[i].state = ISSUED \& /; /ITag freed while a translation holds its mark/d' \
    || bad=1
  expect pipeline-double-output "$pipeline" \
    "one translation in each pipeline stage" \
    's/      if output_free then/      if true then/' \
    || bad=1
  expect pipeline-ireq-pulse "$pipeline" \
    "offered Invalidate Request changed before its transfer" \
    's/^    n.inv.raised := true;/    n.inv.phase := IDLE;/' \
    || bad=1
  expect pipeline-three-itags "$pipeline" \
    "second race invalidation waiting" \
    's/^  ITAGS   : 2;/  ITAGS   : 3;/' \
    || bad=1
  expect pipeline-literal-window "$pipeline" \
    "translation that matched an invalidation left with permissions" \
    's/    assert !c.entry\[e\].window | c.entry\[e\].exempt/    assert !c.entry[e].window/' \
    || bad=1

  expect messages-invalidate-before-fill "$messages" \
    "device was given a stale translation after the Invalidate Request of its page" \
    's/    s.commands < COMMANDS & !(s.fill.valid & s.fill.page = p) & host_may_invalidate(s)/    s.commands < COMMANDS \& host_may_invalidate(s)/; s/    s.command\[s.commands\].gen := s.gen\[p\];/    s.command[s.commands].gen := (s.fill.valid \& s.fill.page = p) ? s.gen[p] + 1 : s.gen[p];/' \
    || bad=1
  expect messages-invalidate-after-reset "$messages" \
    "Invalidate Request for an ITag that the device still answers from before the core reset" \
    's/  return forall i : itag_t do !x.owed\[i\].old_reset end;/  return true;/' \
    || bad=1
  expect messages-duplicate-retires "$messages" \
    "ITag retired before the device answered its Invalidate Request" \
    's/    assert x.itag\[i\].tainted "ITag retired/    assert false "ITag retired/' \
    || bad=1
  expect messages-free-without-completion "$messages" \
    "undefined" \
    '/  if x.itag\[i\].count = 0 then/,/  end;/d' \
    || bad=1
  expect messages-count-allocated "$messages" \
    "ITag freed before its Invalidate Request was taken" \
    's/      if x.itag\[i\].state = ISSUED then/      if x.itag[i].state != FREE then/; s/  if x.itag\[i\].state != ISSUED then/  if x.itag[i].state = FREE then/' \
    || bad=1
  expect messages-raise-over-offer "$messages" \
    "completion with permissions left after the Invalidate Request of its page was presented" \
    's/  if x.inv.phase = COMPARED & !blocked(x) then/  if x.inv.phase = COMPARED then/' \
    || bad=1
  expect messages-queue-tail "$messages" \
    "Invalidate Requests out of command order" \
    's/        compare(x, i, x.command\[0\]);/        compare(x, i, x.command[x.commands - 1]);/' \
    || bad=1
  expect messages-timeout-early "$messages" \
    "Translation Completion with no request outstanding" \
    's/  s.outstanding > held_by_agent(s)/  s.outstanding > 0/' \
    || bad=1
  expect messages-free-marked "$messages" \
    "marks only under ITags in use" \
    's/  return x.itag\[i\].count >= x.itag\[i\].target & !exists e : entry_t do x.entry\[e\].mark\[i\] end;/  return x.itag[i].count >= x.itag[i].target;/' \
    || bad=1
  expect messages-free-uncounted "$messages" \
    "Invalidate Completion of a current request found its ITag not issued" \
    '/^  if x.owed\[i\].valid then/,/^  end;/d; s/  if x.itag\[i\].count = 0 then/  if false then/; s/  return x.itag\[i\].count >= x.itag\[i\].target & /  return /' \
    || bad=1
  expect messages-retire-keeps-use "$messages" \
    "Invalidate Request for an ITag that the device has not answered yet" \
    '/^    orphan(x.owed\[i\], false);/d; s/        assert dropped "Invalidate Completion of a current request found its ITag not issued";/        x.strays := x.strays;/' \
    || bad=1
  expect messages-three-itags "$messages" \
    "second race invalidation waiting" \
    's/^  ITAGS    : 2;/  ITAGS    : 3;/' \
    || bad=1
  expect messages-count-equal "$messages" \
    "every translation comes to rest" \
    's/  return x.itag\[i\].count >= x.itag\[i\].target/  return x.itag[i].count = x.itag[i].target/' \
    || bad=1

  exit $bad
fi

# MODELS
bad=0
for model in "$pipeline" "$pipeline3" "$messages"; do
  name=$(basename "$model" .m)
  start=$(date +%s)
  check "$name" "$model"
  status=$?
  took=$(( $(date +%s) - start ))
  if [ "$status" -eq 0 ]; then
    echo "$name: pass, $(summary "$out/$name.log"), $took s with compile"
  else
    echo "$name: FAIL, $(reason "$out/$name.log") (log: $out/$name.log)"
    bad=1
  fi
done
exit $bad
