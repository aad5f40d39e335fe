#!/bin/bash
# simulate.sh FILE_LIST TOP [--gates] [--define NAME=VALUE]... [+PLUSARG]...
set -euo pipefail
list=$1
top=$2
shift 2

options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --gates) options+=(-nospecify); shift ;;
    --define) options+=("-D$2"); shift 2 ;;
    *) break ;;
  esac
done

# Seed 1 keeps every run repeatable; the simulator runs in four states.
exec poppy sim ${SIM_THREADS:+--threads $SIM_THREADS} -f "$list" --top "$top" --seed 1 "${options[@]}" "$@"
