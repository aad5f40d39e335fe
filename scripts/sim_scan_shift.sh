#!/bin/bash
set -u
work=$1
netlists=$2    # the top's netlist first, then each hardened block's
reports=$3     # chain report of each netlist, in the same order
expected=$4    # chains at the top's pins
mkdir -p "$work"

for file in $netlists; do
  if [ ! -s "$file" ]; then
    echo "SCAN SHIFT FAIL: no netlist $file"
    exit 1
  fi
done

# MODULES
# Each netlist's own top module owns its chain report, and the first one is
# the bench's design.
read -r -a netlist_list <<< "$netlists"
read -r -a report_list <<< "$reports"
if [ ${#report_list[@]} -ne ${#netlist_list[@]} ]; then
  echo "SCAN SHIFT FAIL: ${#report_list[@]} chain reports for ${#netlist_list[@]} netlists"
  exit 1
fi
trace_args=""
for index in "${!netlist_list[@]}"; do
  file=${netlist_list[$index]}
  module=$(python3 -B scripts/check_netlist.py "$file") || { echo "SCAN SHIFT FAIL: no top module in $file"; exit 1; }
  [ "$index" -eq 0 ] && top=$module
  trace_args="$trace_args --netlist $file --report $module=${report_list[$index]}"
done

# CHAIN TABLE
python3 -B scripts/check_scan_chains.py $trace_args --top "$top" --table "$work/chains.txt" > "$work/trace.log" 2>&1
trace_status=$?
grep -E "^(ERROR|SCAN TRACE)" "$work/trace.log" | head -12
if [ ! -s "$work/chains.txt" ]; then
  echo "SCAN SHIFT FAIL: no chain table for $top"
  exit 1
fi

chains=$(wc -l < "$work/chains.txt")
if [ "$chains" -ne "$expected" ]; then
  echo "SCAN SHIFT FAIL: $chains chains traced in $top, expected $expected"
  exit 1
fi

# SIMULATION
# A top with hardened blocks takes the engine's ports in the bench.
defines="--define SCAN_TOP=$top"
if [ ${#netlist_list[@]} -gt 1 ]; then defines="$defines --define SCAN_ENGINE=$chains"; fi
{
  echo "-f $CELL_MODELS"
  for file in $SRAM_MODELS; do echo "$file"; done
  for file in $netlists; do echo "$file"; done
  echo "tests/scan_shift_tb.sv"
} > "$work/files.f"
timeout "$SIM_TIMEOUT" $SIM "$work/files.f" scan_shift_tb --gates $defines \
  +chains="$work/chains.txt" > "$work/sim.log" 2>&1
sim_status=$?
grep -E "^(ERROR|chain|SCAN SHIFT)" "$work/sim.log" | head -30
if [ $sim_status -eq 124 ]; then
  echo "SCAN SHIFT FAIL: the simulation timed out after $SIM_TIMEOUT s, log in $work/sim.log"
  exit 1
fi
if [ $sim_status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$work/sim.log"; then
  echo "SCAN SHIFT FAIL: the simulation of $top ended with status $sim_status, log in $work/sim.log"
  exit 1
fi
if [ $trace_status -ne 0 ]; then
  echo "SCAN SHIFT FAIL: the chains of $top differ from their reports, log in $work/trace.log"
  exit 1
fi
echo "SCAN SHIFT PASS: $chains chains of $top"
