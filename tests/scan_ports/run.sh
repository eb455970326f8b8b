#!/usr/bin/env bash
# Scan ports of asu_top, with stand-in partitions, on the RTL and on each bad case
set -u

cd "$(dirname "$0")/../.."
source tests/common/verdict.sh
build=${SCAN_PORTS_BUILD:-build/scan_ports}
bench=tests/scan_ports/scan_ports_tb.sv
status=0

command -v verilator > /dev/null || { echo "scan_ports: FAIL: verilator is not on PATH"; exit 1; }
mkdir -p "$build"

# Write the stand-in partition: the port list of rtl/asu_slice.sv, with each scan input passed to its
# scan output and every other output left undriven
awk '{ print } /^\);/ { found = 1; exit } END { exit !found }' rtl/asu_slice.sv > "$build/asu_slice_stand_in.sv" \
  || { echo "scan_ports: FAIL: no port list in rtl/asu_slice.sv"; exit 1; }
grep -q 'output logic \[3:0\] *scan_out,' "$build/asu_slice_stand_in.sv" \
  || { echo "scan_ports: FAIL: rtl/asu_slice.sv has no 4-bit scan_out port"; exit 1; }
printf '  assign scan_out = scan_in;\nendmodule\n' >> "$build/asu_slice_stand_in.sv"

# Write the kit clock gate, which the top's clock gates instantiate
cat > "$build/ICGx1_ASAP7_75t_R.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
MODEL

# Build and run the bench on one top, leaving PASS, FAIL or ERROR in result
run_case() {
  local name=$1 top=$2
  local log="$build/$name.log"
  local rtl=(rtl/asu_pkg.sv $(ls rtl/*.sv | grep -vxE 'rtl/(asu_pkg|asu_slice|asu_top)\.sv'))
  result=ERROR
  echo "scan_ports: building $name in $build/$name"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module scan_ports_tb --Mdir "$build/$name" -o scan_ports_tb -j 2 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      "${rtl[@]}" "$top" "$build/asu_slice_stand_in.sv" tb/models/*.sv "$build/ICGx1_ASAP7_75t_R.sv" "$bench" \
      > "$build/$name.build.log" 2>&1; then
    grep -E '%Error' "$build/$name.build.log" | head -20
    echo "scan_ports: build of $name FAILED (see $build/$name.build.log)"
    return
  fi
  "$build/$name/scan_ports_tb" +verilator+seed+1 > "$log" 2>&1
  sed 's/^/  /' "$log" | grep -v '^  - '

  read_verdict "$log" '^scan_ports: [0-9]+ checks, ([0-9]+) failed$'
}

# Check the top in rtl/
run_case rtl rtl/asu_top.sv
echo "scan_ports: rtl/asu_top.sv $result, expected PASS"
[ "$result" = "PASS" ] || status=1

# Check that each bad case, an edit of rtl/asu_top.sv, fails
cases=(tests/cases/scan_ports_*.sed)
[ -f "${cases[0]}" ] || { echo "scan_ports: no bad case in tests/cases"; status=1; cases=(); }
for case in "${cases[@]}"; do
  name=$(basename "$case" .sed)
  sed -f "$case" rtl/asu_top.sv > "$build/$name.sv"
  if cmp -s rtl/asu_top.sv "$build/$name.sv"; then
    echo "scan_ports: $case changes nothing in rtl/asu_top.sv"
    status=1
    continue
  fi
  run_case "$name" "$build/$name.sv"
  echo "scan_ports: $case $result, expected FAIL"
  [ "$result" = "FAIL" ] || status=1
done

if [ $status -eq 0 ]; then
  echo "scan_ports: PASS"
else
  echo "scan_ports: FAIL"
fi
exit $status
