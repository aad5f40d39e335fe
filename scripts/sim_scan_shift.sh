#!/bin/bash
set -u
work=$1
top=$2
netlists=$3    # the top's netlist first
reports=$4     # MODULE=FILE chain reports
expected=$5    # chains at the top's pins
mkdir -p "$work"

for file in $netlists; do
  if [ ! -s "$file" ]; then
    echo "SCAN SHIFT FAIL: no netlist $file"
    exit 1
  fi
done

# CHAIN TABLE
trace_args=""
for file in $netlists; do trace_args="$trace_args --netlist $file"; done
for item in $reports; do trace_args="$trace_args --report $item"; done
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
define=""
if [ "$top" = lpm_engine ]; then define="--define SCAN_ENGINE=$chains"; fi
{
  echo "-f $CELL_MODELS"
  for file in $SRAM_MODELS; do echo "$file"; done
  for file in $netlists; do echo "$file"; done
  echo "tests/scan_shift_tb.sv"
} > "$work/files.f"
timeout "$SIM_TIMEOUT" $SIM "$work/files.f" scan_shift_tb --gates $define \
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
