#!/bin/bash
# Usage: model/murphi/run.sh [model ...]
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/model/murphi
threads=4
limit=300

if ! command -v rumur >/dev/null 2>&1; then
  echo "run.sh: rumur not found (apt-get install -y rumur)" >&2
  exit 1
fi
cc=${CC:-cc}
mkdir -p "$out"

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=(ctx_pipe exchange)
fi

passed=0
failed=0
for model in "${models[@]}"; do
  src=$here/$model.m
  log=$out/$model.log

  rumur --threads "$threads" --pack-state off --deadlock-detection stuck \
    --colour off --output "$out/$model.c" "$src"
  "$cc" -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  # the verifier exits non-zero on any error, and a cover that is never hit counts as one
  start=$(date +%s)
  status=0
  timeout "$limit" "$out/$model" >"$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(awk '/ states, .* rules fired/ { print $1 }' "$log")

  if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "PASS $model: ${states:-?} states in ${seconds} s"
    passed=$((passed + 1))
  else
    if [ "$status" -eq 124 ]; then
      echo "FAIL $model: did not finish in $limit s (log $log)"
    else
      echo "FAIL $model: exit $status after ${seconds} s (log $log)"
      awk '/error trace for the error/ { f = 1; next } f && NF { print "  " $0; exit }' "$log"
      grep 'not hit' "$log" || true
    fi
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
