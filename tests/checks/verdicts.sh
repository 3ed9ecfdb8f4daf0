#!/bin/bash
# the summary gate on a failing flat-timing line that quotes a passing
# session, on a missing line and on a clean summary
work=${1:-build/checks/verdicts}
status=0
mkdir -p "$work"

printf '%s\n' 'CHECK reset_xcheck PASS no X' \
  'CHECK flat_timing FAIL ss func PASS setup 0.020; ss shift FAIL: hold -0.012' > "$work/summary_fail.txt"
printf '%s\n' 'CHECK reset_xcheck PASS no X' > "$work/summary_short.txt"
printf '%s\n' 'CHECK reset_xcheck PASS no X' 'CHECK flat_timing PASS ss func PASS setup 0.020' > "$work/summary_pass.txt"

expect() {
  local name=$1
  local wanted=$2
  local pattern=$3
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local code=$?
  if { [ "$wanted" = fail ] && [ $code -ne 0 ] && grep -q -e "$pattern" "$work/$name.log"; } ||
     { [ "$wanted" = pass ] && [ $code -eq 0 ]; }; then
    echo "DEMO $name: $wanted as it must: $(grep -m1 -e "$pattern" "$work/$name.log")"
  else
    echo "DEMO $name: exit $code where it must $wanted: $(tail -1 "$work/$name.log")"
    status=1
  fi
}

expect verdicts_failed_check fail "verdicts: flat_timing FAIL" sh scripts/verdicts.sh "$work/summary_fail.txt" 2
expect verdicts_missing_check fail "1 of 2 checks passed, 1 CHECK lines" sh scripts/verdicts.sh "$work/summary_short.txt" 2
expect verdicts_missing_summary fail "no summary" sh scripts/verdicts.sh "$work/none.txt" 2
expect verdicts_clean pass "2 of 2 checks passed" sh scripts/verdicts.sh "$work/summary_pass.txt" 2
exit $status
