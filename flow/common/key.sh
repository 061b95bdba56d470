#!/usr/bin/env bash
# the key keeps its date while the contents of the files and the settings after
# -- hash the same, so that make reruns a stage only when an input changed in content
set -euo pipefail

key=$1
shift
mkdir -p "$(dirname "$key")"

{
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
      echo "key.sh: $1 is missing" >&2
      exit 1
    fi
    printf '%s %s\n' "$(basename "$1")" "$(sha256sum < "$1" | cut -d ' ' -f 1)"
    shift
  done
  if [ $# -gt 0 ]; then
    shift
    printf '%s\n' "$@"
  fi
} | sha256sum | cut -d ' ' -f 1 > "$key.new"

if cmp -s "$key.new" "$key"; then
  rm "$key.new"
else
  mv "$key.new" "$key"
  echo "$(basename "$key" .key): inputs changed"
fi
