#!/bin/bash
set -u
log=$1
pass_text=$2
file_list=$3
top=$4
shift 4
name=${pass_text% PASS}

missing=0
while read -r entry; do
  case "$entry" in
    ""|-*) continue ;;
  esac
  if [ ! -s "$entry" ]; then
    echo "$name FAIL: missing input $entry"
    missing=1
  fi
done < "$file_list"
[ $missing -eq 0 ] || exit 1

# The run passes only with exit status 0 and a line that starts with the pass text.
timeout "$SIM_TIMEOUT" $SIM "$file_list" "$top" "$@" > "$log" 2>&1
status=$?
grep -E "^ERROR" "$log" | head -10
if [ $status -eq 124 ]; then
  echo "$name FAIL: the simulation timed out after $SIM_TIMEOUT s, log in $log"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q "^$pass_text" "$log"; then
  grep -E "^$name (PASS|FAIL)" "$log"
  echo "$name FAIL: the simulation ended with status $status, log in $log"
  exit 1
fi
grep -E "^$pass_text" "$log"
