# Verdict of a self-checking bench's log, for the test scripts to source

# Set result from log: PASS when the last verdict line is PASS and the count line gives 0 failed, FAIL only
# when it is FAIL and the count line gives a failure, ERROR otherwise, so that a bench that does not run at
# all is never a pass or an expected failure. count_pattern is a sed pattern whose group 1 is the failures.
read_verdict() {
  local log=$1 count_pattern=$2
  local verdict failed
  verdict=$(grep -xE 'PASS|FAIL' "$log" | tail -n 1)
  failed=$(sed -nE "s/$count_pattern/\\1/p" "$log")
  result=ERROR
  if [ "$verdict" = "PASS" ] && [ "$failed" = "0" ]; then
    result=PASS
  elif [ "$verdict" = "FAIL" ] && [ -n "$failed" ] && [ "$failed" -gt 0 ]; then
    result=FAIL
  fi
}
