#!/usr/bin/env bash
# Writes a mutated copy of one RTL file and fails unless the sed script
# changed exactly the number of lines it declares
set -euo pipefail

sed_file=$1
source=$2
out=$3

expected=$(sed -n 's/^# lines: //p' "$sed_file")
mkdir -p "$(dirname "$out")"
sed -f "$sed_file" "$source" > "$out"
changed=$(diff "$source" "$out" | grep -c '^>' || true)

if [ -z "$expected" ] || [ "$changed" -ne "$expected" ]; then
  echo "mutate: $sed_file changed $changed lines of $source, expected ${expected:-none declared}" >&2
  rm -f "$out"
  exit 1
fi
