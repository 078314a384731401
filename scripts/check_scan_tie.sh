#!/bin/bash
# scan_out of rdu_top's RTL, four-state in Icarus Verilog
set -euo pipefail

out=${1:?usage: check_scan_tie.sh OUT_DIR [RTL_PATCH]}
patch_file=${2:-}
rm -rf "$out"
mkdir -p "$out"

files=$("${PYTHON_EXE:-python3}" -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  designs/rdu_top.json)
if [ -z "$files" ]; then
  echo "scan-tie check: FAIL (no RTL files in designs/rdu_top.json)"
  exit 1
fi

if [ -n "$patch_file" ]; then
  if [ ! -f "$patch_file" ]; then
    echo "scan-tie check: FAIL (missing $patch_file)"
    exit 2
  fi
  mkdir -p "$out/source"
  cp --parents $files "$out/source"
  patch --forward -d "$out/source" -p1 < "$patch_file" > "$out/patch.log" 2>&1 \
    || { cat "$out/patch.log"; echo "scan-tie check: FAIL (patch does not apply)"; exit 2; }
  files=$(for file in $files; do echo "$out/source/$file"; done)
fi

iverilog -g2012 -o "$out/scan_tie.vvp" -s rdu_scan_tie_tb \
  $files sim/fakeregfile_128x64.sv tests/sim/ICGx1_ASAP7_75t_R.sv tests/sim/rdu_scan_tie_tb.sv \
  2> "$out/compile.log" || { cat "$out/compile.log"; echo "scan-tie check: FAIL (compile)"; exit 1; }

timeout 300 vvp -n "$out/scan_tie.vvp" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log"
grep -q '^scan-tie check: PASS$' "$out/sim.log"
