#!/bin/bash
# Reset fan-out check
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build}
report=${RESET_FANOUT_REPORT:-$build/checks/reset_fanout.txt}
mkdir -p "$(dirname "$report")"

# Run the check on the bad case first, which must fail
echo "reset fan-out: bad case tests/cases/reset_fanout_split.v"
if DESIGN=reset_fanout_split NETLIST=tests/cases/reset_fanout_split.v \
    SYNCHRONIZERS=tests/cases/reset_fanout_split_synchronizers.txt RESET_STAGES=none \
    sta -no_init -no_splash -exit tests/reset_fanout/reset_fanout.tcl > "$report.case" 2>&1; then
  tail -5 "$report.case"
  echo "reset fan-out: FAIL: the bad case passed"
  exit 1
fi
if ! grep -q 'reaches state_reg/D' "$report.case"; then
  tail -5 "$report.case"
  echo "reset fan-out: FAIL: the bad case failed without naming state_reg/D"
  exit 1
fi
echo "reset fan-out: bad case rejected"

# Check the top's final netlist
echo "reset fan-out: asu_top"
sta -no_init -no_splash -exit tests/reset_fanout/reset_fanout.tcl > "$report" 2>&1
status=$?
grep '^reset_fanout:' "$report"
if [ $status -ne 0 ] || ! tail -1 "$report" | grep -q '^reset_fanout: PASS$'; then
  echo "reset fan-out: FAIL"
  exit 1
fi
