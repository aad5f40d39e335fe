#!/usr/bin/env bash
set -uo pipefail

logs=${BUILD_ROOT:-build}/ci
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"

# Each step logs apart and adds its verdict and time to the summary.
step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict=pass
  echo "CI $name: $*"
  "$@" > "$logs/$name.log" 2>&1 || verdict=FAIL
  printf "%-24s %-5s %5d s\n" "$name" "$verdict" $((SECONDS - start)) >> "$summary"
  [[ $verdict == pass ]]
}

skipped() {
  printf "%-24s %-5s %5s   %s\n" "$1" "FAIL" "-" "not run: $2" >> "$summary"
}

# LIBERTY COPIES
step lib make lib || true

# BENCHES
# The benches need no layout, so they run beside the flow.
step bench-slice make bench-slice &
bench_slice=$!
step bench-engine make bench-engine &
bench_engine=$!
# The 1.2 GHz grade's slice configuration: lock, design and bench at its period.
step bench-slice-1200mhz make bench-slice-1200mhz &
bench_slice_grade=$!

# REVISION ECO
# The eco/ patches are applied to a copy, and its configuration's lock,
# design and bench run beside the base benches.
bench_eco=
bench_eco_grade=
if step source-engine-eco make source-engine-eco; then
  step bench-engine-eco make bench-engine-eco &
  bench_eco=$!
  step bench-engine-eco-1200mhz make bench-engine-eco-1200mhz &
  bench_eco_grade=$!
else
  skipped bench-engine-eco "the eco/ patches did not apply"
  skipped bench-engine-eco-1200mhz "the eco/ patches did not apply"
fi

# SLICE TO GLOBAL PLACEMENT
if step place-slice make place-slice; then
  step check-placed-slice make check-placed-slice
  step equiv-slice make equiv-slice
  step early-slice make early-slice
  step check-floorplan-slice make check-floorplan-slice
else
  for name in check-placed-slice equiv-slice early-slice check-floorplan-slice; do
    skipped $name "the slice did not reach placement"
  done
fi

# TOP ON ITS NETLIST
if step synth-engine make synth-engine; then
  step early-engine make early-engine
else
  skipped early-engine "the top did not synthesize"
fi

# HALF-DEPTH PART
# Its lock, design and bench beside its slice's flow to global placement
# and its top's synthesis.
step bench-slice-n512 make ci-bench-slice-n512 &
bench_slice_n512=$!
step bench-engine-n512 make ci-bench-engine-n512 &
bench_engine_n512=$!

if step place-slice-n512 make place-slice-n512; then
  step check-placed-slice-n512 make check-placed-slice-n512
  step equiv-slice-n512 make equiv-slice-n512
  step early-slice-n512 make early-slice-n512
  step check-floorplan-slice-n512 make check-floorplan-slice-n512
else
  for name in check-placed-slice-n512 equiv-slice-n512 early-slice-n512 check-floorplan-slice-n512; do
    skipped $name "the half-depth slice did not reach placement"
  done
fi

if step synth-engine-n512 make synth-engine-n512; then
  step early-engine-n512 make early-engine-n512
else
  skipped early-engine-n512 "the half-depth top did not synthesize"
fi

wait $bench_slice
wait $bench_engine
wait $bench_slice_grade
[[ -z $bench_eco ]] || wait $bench_eco
[[ -z $bench_eco_grade ]] || wait $bench_eco_grade
wait $bench_slice_n512
wait $bench_engine_n512

# The base's bench must print what release 1.5's printed.
step bench-compare make bench-compare-logs

# The MBIST status crossing with a skew inside the TAP, on both parts' RTL.
step status-crossing make check-status-crossing
step status-crossing-n512 make n512-check-status-crossing

echo
cat "$summary"
failed=$(grep -c " FAIL " "$summary")
passed=$(grep -c " pass " "$summary")
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
