#!/bin/bash
# ERROR clears of rdu_top's RTL through fabric resets, in Verilator
set -euo pipefail

out=${1:?usage: check_clear_crossing.sh OUT_DIR [RTL_PATCH]}
patch_file=${2:-}
threads=${CLEAR_CROSSING_THREADS:-1}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "clear-crossing check: FAIL ($1)"
  exit 1
}

command -v verilator > /dev/null || fail "no verilator"
files=$("${PYTHON_EXE:-python3}" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/rdu_top.json)
[ -n "$files" ] || fail "no RTL files in designs/rdu_top.json"

if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "missing $patch_file"
  mkdir -p "$out/source"
  cp --parents $files "$out/source"
  patch --forward -d "$out/source" -p1 < "$patch_file" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; fail "patch does not apply"; }
  files=$(for file in $files; do echo "$out/source/$file"; done)
fi

verilator --binary --timing -j "$threads" --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --timescale 1ns/1ps --top-module rdu_clear_crossing_tb -Mdir "$out/obj" -CFLAGS -O1 \
  $files sim/fakeregfile_128x64.sv tests/sim/ICGx1_ASAP7_75t_R.sv tests/sim/rdu_clear_crossing_tb.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; fail "build"; }

timeout 300 "$out/obj/Vrdu_clear_crossing_tb" > "$out/sim.log" 2>&1 \
  || echo "simulation ended with status $?" >> "$out/sim.log"
cat "$out/sim.log"
grep -q '^clear-crossing check: PASS$' "$out/sim.log"
