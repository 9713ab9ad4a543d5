#!/bin/bash
set -uo pipefail

# prints each step's log in order, then one summary line; a step without a status failed
folder=$1
shift
passed=0
failed=0
failures=""
for step in "$@"; do
  echo "== $step"
  cat "$folder/$step.log" 2>/dev/null
  if [ "$(cat "$folder/$step.status" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $step"
  fi
done
if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
