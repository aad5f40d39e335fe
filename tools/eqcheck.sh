#!/usr/bin/env bash
# Usage: tools/eqcheck.sh BLOCK NETLIST STAGES WORK
# Environment: EQ_LIBS, EQ_FILES, EQ_BLACKBOXES, EQ_CLOCKS, EQ_THREADS, EQ_WALL
set -euo pipefail

block=$1
netlist=$2
stages=$3
work=$4

for file in "$netlist" $EQ_LIBS $EQ_FILES; do
  [[ -f $file ]] || { echo "eqcheck job: $file is missing" >&2; exit 1; }
done
[[ -d $stages ]] || { echo "eqcheck job: synthesis stages $stages are missing" >&2; exit 1; }

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
libs=()
lib_args=()
for file in $EQ_LIBS; do
  libs+=("'$(realpath "$file")'")
  lib_args+=(--lib "$(realpath "$file")")
done
box_args=()
for module in ${EQ_BLACKBOXES:-}; do
  box_args+=(--blackbox "$module")
done

# REFERENCE
# The RTL ties the scan outputs low and layout stitches the chains, so both sides leave them out.
gatesyn ref --top "$block" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --threads "$EQ_THREADS" -o "$work/in/ref.v" --findings "$work/in/ref.found" $EQ_FILES

# CANDIDATE
python3 scripts/drop_output_ports.py "$netlist" "$work/in/net.v" --top "$block" scan_out
cp -r "$stages" "$work/in/stages"

# JOB
clocks=$(printf "'%s', " $EQ_CLOCKS)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$block'"
  echo "verilog_design2_top: '$block'"
  echo "liberty_files: [$(IFS=,; echo "${libs[*]}")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [${clocks%, }]"
  echo "constants: {scan_en: 0}"
  # With several clocks the pulse guard refuses the crossings, which sign-off checks on its own.
  if [[ $(wc -w <<<"$EQ_CLOCKS") -gt 1 ]]; then
    echo "control_rule: off"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $EQ_THREADS"
  echo "budget_wall_s: $EQ_WALL"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Only exit 0 is a proof; 2 means no answer, which fails too.
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [[ $status -ne 0 ]]; then
  echo "eqcheck of $block: exit $status, not proved equivalent (see $work/eqcheck.log)" >&2
  exit 1
fi
echo "eqcheck of $block: equivalent"
