#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run every test
set -u

cd "$(dirname "$0")/../.."
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build"

# Run the given plusargs entries, or every run of the bench
runs=(
  "+test=workload"
  "+test=opcodes"
  "+test=ordering"
  "+test=credits"
  "+test=l2_stall"
  "+test=ahb"
  "+test=reset_core"
  "+test=reset_ahb"
  "+test=reset_both"
  "+test=reset_limits +seed=3"
  "+test=random +seed=1"
  "+test=random +seed=2"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Put the package first, then the rest of the RTL, the macro models and the bench
rtl=(rtl/asu_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/asu_pkg.sv$'))
bench=(tb/asu_ref_model.sv tb/asu_tb_env.sv tb/asu_tb_xbar.sv tb/asu_tb_l2_slice.sv tb/asu_tb_ahb.sv tb/asu_tb.sv)

# Write a behavioural model of the kit clock gate for this build; sign-off supplies its own
cat > "$build/ICGx1_ASAP7_75t_R.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

echo "building the bench in $build"
# BENCH_OPT=0 builds in about a fifth of the time and runs about five times slower
if [ "${BENCH_OPT:-1}" = "0" ]; then
  optimize="OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
else
  optimize="OPT_FAST=-O1 OPT_GLOBAL=-O1"
fi

# Let every flop start at a random value, so that nothing relies on a zero start
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    --top-module asu_tb --Mdir "$build/obj" -o asu_tb -j 2 -MAKEFLAGS "$optimize" \
    "${rtl[@]}" tb/models/*.sv "$build/ICGx1_ASAP7_75t_R.sv" "${bench[@]}" > "$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "bench build FAILED (see $build/build.log)"
  exit 1
fi

failed=0
summary=()
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  echo "running $plusargs"
  start=$(date +%s.%N)
  # Draw the random start values here: --x-initial unique alone starts every flop at zero
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/asu_tb" +verilator+seed+1 +verilator+rand+reset+2 $plusargs +period_ns=1.111 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  grep -E '^(FIGURE|ERROR|BENCH)|%Error' "$log" | head -8 | sed 's/^/  /'
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
    summary+=("$(printf '%-28s PASS  %6.2f s' "$name" "$seconds")")
  else
    summary+=("$(printf '%-28s FAIL  %6.2f s' "$name" "$seconds")")
    failed=$((failed + 1))
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)

echo
printf '%s\n' "${summary[@]}"
printf 'total %.2f s for %d runs, %d failed\n' "$total" "${#runs[@]}" "$failed"
[ "$failed" -eq 0 ]
