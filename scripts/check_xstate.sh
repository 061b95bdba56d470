#!/usr/bin/env bash
set -euo pipefail

build=${BUILD_DIR:-build/xstate}
mkdir -p "$build"

# an argument stands in for the RTL file of the same name
sources=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  for replacement in "$@"; do
    if [[ $(basename "$replacement") == $(basename "$file") ]]; then
      file=$replacement
    fi
  done
  sources+=("$file")
done

iverilog -g2012 -s bf_top_xstate_tb -o "$build/xstate.vvp" \
  "${sources[@]}" tb/models/fakeregfile_64x64.sv tb/models/asap7_cells.sv tests/bf_top_xstate_tb.sv \
  > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; exit 1; }

vvp -n "$build/xstate.vvp" | tee "$build/xstate.log"
[[ $(grep '^XSTATE' "$build/xstate.log" | tail -n 1) == "XSTATE PASS" ]]
