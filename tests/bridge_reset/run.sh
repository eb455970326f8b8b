#!/usr/bin/env bash
# Bridge split-sampling test on a rising core-in-reset flag
set -u

cd "$(dirname "$0")/../.."
source tests/common/verdict.sh
build=${BRIDGE_RESET_BUILD:-build/bridge_reset}
bench=tests/bridge_reset/bridge_reset_tb.sv
status=0

command -v iverilog > /dev/null || { echo "bridge_reset: FAIL: iverilog is not on PATH"; exit 1; }
mkdir -p "$build"

# Build and run one bridge, leaving PASS, FAIL or ERROR in result
run_case() {
  local name=$1
  shift
  local log="$build/$name.log"
  result=ERROR
  echo "bridge_reset: building $name in $build"
  if ! iverilog -g2012 -o "$build/$name.vvp" "$@" > "$build/$name.build.log" 2>&1; then
    grep -v 'sorry: Case unique' "$build/$name.build.log" | head -20
    echo "bridge_reset: build of $name FAILED (see $build/$name.build.log)"
    return
  fi
  echo "bridge_reset: running $name"
  vvp -n "$build/$name.vvp" | tee "$log" | sed -u "s/^/  /"

  read_verdict "$log" '^bridge_reset: [0-9]+ trials, ([0-9]+) failed$'
}

# Check the bridge in rtl/
run_case bridge_rtl "$bench" rtl/asu_top_ahb.sv rtl/asu_sync.sv
echo "bridge_reset: rtl/asu_top_ahb.sv $result, expected PASS"
[ "$result" = "PASS" ] || status=1

# Check that the bridge with the unsynchronized flag fails
run_case bridge_unsynchronized_flag -DBRIDGE_WITHOUT_FLAG_SYNC "$bench" \
  tests/cases/bridge_unsynchronized_flag.sv rtl/asu_sync.sv
echo "bridge_reset: tests/cases/bridge_unsynchronized_flag.sv $result, expected FAIL"
[ "$result" = "FAIL" ] || status=1

if [ $status -eq 0 ]; then
  echo "bridge_reset: PASS"
else
  echo "bridge_reset: FAIL"
fi
exit $status
