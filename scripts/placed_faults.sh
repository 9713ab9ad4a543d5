#!/bin/bash
set -uo pipefail

# an unmatched constraint, a check_setup finding or a fault line fails the check

count=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "$log: missing or empty"
    count=$((count + 1))
    continue
  fi
  if ! grep -q '^faults: ' "$log"; then
    echo "$log: the check did not finish"
    count=$((count + 1))
  fi
  found=$(awk '/not found|does nothing|^Warning: There (is|are)|^fault: |ERROR/ { print; listing = 1; next }
               listing && /^  / { print; next }
               { listing = 0 }' "$log")
  if [ -n "$found" ]; then
    echo "$log:"
    echo "$found"
    count=$((count + 1))
  fi
done
echo "placed check: $count logs with faults"
[ "$count" -eq 0 ]
