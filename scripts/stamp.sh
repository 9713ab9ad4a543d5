#!/bin/bash
set -euo pipefail

# the stamp is rewritten only when the hash of the words and of the files' names and
# contents changes, so that make redoes a stage on content and not on dates

stamp=$1
shift
words=()
files=()
while [ $# -gt 0 ]; do
  if [ "$1" = "-s" ]; then
    words+=("$2")
    shift 2
  else
    files+=("$1")
    shift
  fi
done

for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "stamp: $file is missing" >&2
    exit 1
  fi
done

hash=$( { printf '%s\n' "${words[@]}"; for file in "${files[@]}"; do echo "$file"; sha256sum < "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
