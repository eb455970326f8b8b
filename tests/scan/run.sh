#!/bin/bash
# Scan shift flush
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}
work=${SCAN_WORK:-build/scan}
jobs=${SCAN_JOBS:-2}
mkdir -p "$work"
passed=0
failed=0
top_netlist=
top_chains=
usage="usage: $0 [asu_slice NETLIST CHAINS | asu_top NETLIST CHAINS PARTITION_NETLIST PARTITION_CHAINS]"

# Write a netlist from a database, which a netlist argument may also be
netlist_of() {
  local input=$1 output=$2
  if [[ $input == *.odb ]] && [ -f "$input" ]; then
    echo "scan: writing $output from $input" >&2
    INPUT=$input OUTPUT=$output openroad -no_init -no_splash -exit -threads 1 tests/scan/write_netlist.tcl \
      > "$output.log" 2>&1 || tail -5 "$output.log" >&2
    input=$output
  fi
  echo "$input"
}

# Flush one level, with the synchronizer list beside its stitch order if there is one
flush_level() {
  local level=$1 chains=$3
  local arguments=(--level "$level" --work "$work/$level" --jobs "$jobs" --netlist "$2" --chains "$chains")
  local synchronizers
  synchronizers=$(dirname "$chains")/synchronizers.txt
  [ -f "$synchronizers" ] && arguments+=(--synchronizers "$synchronizers")
  [ $# -eq 5 ] && arguments+=(--partition-netlist "$4" --partition-chains "$5")
  local started=$SECONDS
  echo "scan: flushing $level"
  if python3 tests/scan/flush.py "${arguments[@]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "scan: $level took $((SECONDS - started)) s"
}

case "${1:-}" in
  "")
    slice_netlist=build/asu_slice/6_final.v
    slice_chains=build/asu_slice/scan_chains.txt
    top_netlist=build/asu_top/6_final.v
    top_chains=build/asu_top/scan_chains.txt
    flush_level asu_slice $slice_netlist $slice_chains
    flush_level asu_top $top_netlist $top_chains $slice_netlist $slice_chains
    ;;
  asu_slice)
    [ $# -eq 3 ] || { echo "$usage" >&2; exit 2; }
    slice_netlist=$(netlist_of "$2" "$work/asu_slice.v")
    slice_chains=$3
    flush_level asu_slice "$slice_netlist" "$slice_chains"
    ;;
  asu_top)
    [ $# -eq 5 ] || { echo "$usage" >&2; exit 2; }
    slice_netlist=$(netlist_of "$4" "$work/asu_slice.v")
    slice_chains=$5
    top_netlist=$(netlist_of "$2" "$work/asu_top.v")
    top_chains=$3
    flush_level asu_top "$top_netlist" "$top_chains" "$slice_netlist" "$slice_chains"
    ;;
  *)
    echo "$usage" >&2
    exit 2
    ;;
esac

# Make each bad case from its level's netlist and check that it fails as expected
cases=(tests/cases/scan_*.case)
if [ "${SCAN_CASES:-1}" = 0 ]; then
  echo "scan: bad cases not run (SCAN_CASES=0)"
  cases=()
fi
for case in "${cases[@]}"; do
  name=$(basename "$case" .case)
  folder=$work/cases/$name
  level=asu_slice
  netlist=$slice_netlist
  chains=$slice_chains
  partition=()

  # Make the top's cases only when the top is flushed
  if [[ $name == scan_top_* ]]; then
    if [ -z "$top_netlist" ]; then
      echo "scan: case $name not run, it needs the top"
      continue
    fi
    level=asu_top
    netlist=$top_netlist
    chains=$top_chains
    partition=(--partition-netlist "$slice_netlist" --partition-chains "$slice_chains")
  fi

  echo "scan: case $name must fail"
  if [ ! -f "$netlist" ] || [ ! -f "$chains" ]; then
    echo "scan: FAIL: case $name needs $netlist and $chains"
    failed=$((failed + 1))
    continue
  fi
  if ! python3 tests/scan/cases.py make "$case" "$netlist" "$chains" "$folder"; then
    echo "scan: FAIL: cannot make case $name"
    failed=$((failed + 1))
    continue
  fi
  python3 tests/scan/flush.py --level $level --netlist "$folder/netlist.v" --chains "$folder/scan_chains.txt" \
    "${partition[@]}" --work "$folder/work" --jobs "$jobs" > "$folder/flush.log" 2>&1
  status=$?
  grep -E "^scan: ($level chain|FAIL)" "$folder/flush.log" | sed "s/^scan: /scan: $name: /"
  if python3 tests/scan/cases.py check "$case" "$folder/flush.log" "$status"; then
    echo "scan: case $name failed as expected"
    passed=$((passed + 1))
  else
    echo "scan: FAIL: case $name did not fail as expected, see $folder/flush.log"
    failed=$((failed + 1))
  fi
done

echo "scan: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
