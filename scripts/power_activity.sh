#!/bin/bash
# Switching activity of the final netlists in the workload, idle and partial runs
set -euo pipefail

out=${1:?usage: power_activity.sh OUT_DIR TILE_NETLIST TOP_NETLIST}
tile_netlist=$2
top_netlist=$3
jobs=${POWER_JOBS:-3}
period_ns=0.943
# The bench's own pipeline latency, trimmed from both ends of each window so
# that every tile sees the run's steady state
latency_cycles=13
runs="workload idle partial"

fail() {
  echo "power activity: FAIL ($1)"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
for file in "$tile_netlist" "$top_netlist"; do
  [ -f "$file" ] || fail "missing $file"
done

# Netlists
# Instances without pins (taps, fill) are dropped, because no cell model has them.
# Instances named with a leading underscore get a prefix, because the
# simulator traces no such scope by default. The prefix is taken off again in
# the activity files.
grep -q powerinst_ "$tile_netlist" "$top_netlist" && fail "the netlists already use the prefix powerinst_"
sed -E '/^ [A-Za-z0-9_]+ [^ ]+ \(\);$/d; s/^ ([A-Za-z0-9_]+) (_[^ ]* \()/ \1 powerinst\2/' "$tile_netlist" > "$out/rdu_tile.v"
sed -E '/^ [A-Za-z0-9_]+ [^ ]+ \(\);$/d; s/^ ([A-Za-z0-9_]+) (_[^ ]* \()/ \1 powerinst\2/; s/^module rdu_top \(/module rdu_top_netlist (/' \
  "$top_netlist" > "$out/rdu_top.v"
grep -q '^module rdu_top_netlist (' "$out/rdu_top.v" || fail "no module rdu_top in $top_netlist"
sim_netlists="$out/rdu_tile.v $out/rdu_top.v"

# The bench's rdu_top is a wrapper of the same ports over the top's netlist,
# instance netlist. Every input bit passes through a copy that a process of
# its own updates on each edge of the bit, so that no traced pin of the
# netlist takes its value straight from a signal of the bench. The simulator
# sets its trace activity flags in the processes that write a traced value,
# and a flag set in the bench's forked clock process stops its build with an
# internal error (V3Localize, and a crash with -fno-localize). The copies
# follow their inputs in the same time step, one evaluation later, for the
# clocks as for the data, so the bench's checks still apply unchanged.
awk '
  function fail(message) { print "wrapper: " message > "/dev/stderr"; bad = 1; exit 1 }
  header { print; if (/\);$/) header = 0; next }
  /^module rdu_top_netlist \(/ { sub(/rdu_top_netlist/, "rdu_top"); print; header = !/\);$/; next }
  /^ +inout / { fail("inout port " $0) }
  /^ +(input|output) / {
    print
    ports++
    direction[ports] = $1
    if (NF == 3 && $2 ~ /^\[[0-9]+:[0-9]+\]$/) {
      split(substr($2, 2, length($2) - 2), range, ":")
      msb[ports] = range[1] + 0
      lsb[ports] = range[2] + 0
      vector[ports] = 1
      name[ports] = $3
    } else if (NF == 2) {
      vector[ports] = 0
      name[ports] = $2
    } else {
      fail("port declaration " $0)
    }
    sub(/;$/, "", name[ports])
    next
  }
  ports && !/^ *$/ { exit }
  END {
    if (bad) exit 1
    if (!ports) fail("no ports")
    print ""
    for (p = 1; p <= ports; p++) {
      connection[p] = name[p]
      if (direction[p] != "input") continue
      bits = ""
      for (k = (vector[p] ? msb[p] : 0); k >= (vector[p] ? lsb[p] : 0); k--) {
        source = vector[p] ? sprintf("%s[%d]", name[p], k) : name[p]
        copy = sprintf("%s_copy_%d", name[p], k)
        printf "  logic %s;\n", copy
        printf "  initial %s = %s;\n", copy, source
        printf "  always @(posedge %s or negedge %s) %s = %s;\n", source, source, copy, source
        bits = bits (bits == "" ? "" : ", ") copy
      }
      connection[p] = vector[p] ? "{" bits "}" : bits
    }
    print ""
    print "  rdu_top_netlist netlist ("
    for (p = 1; p <= ports; p++) printf "    .%s(%s)%s\n", name[p], connection[p], p < ports ? "," : ""
    print "  );"
    print ""
    print "endmodule"
  }' "$out/rdu_top.v" > "$out/rdu_top_wrapper.sv" || fail "wrapper of the top netlist"

# Cell models from the kit's typical Liberty, clock gates aside
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    reads="$reads read_liberty -ignore_miss_func $libraries/asap7sc7p5t_$group;"
  done
done
yosys -q -l "$out/models.log" -p "$reads proc; write_verilog -noattr $out/cells.sv" > /dev/null \
  || fail "cell models"

# Every clock gate size in the netlists gets the project's clock gate model.
for cell in $(cat $sim_netlists | awk '$1 ~ /^ICGx/ {print $1}' | sort -u); do
  sed "s/\bICGx1_ASAP7_75t_R\b/$cell/" tests/sim/ICGx1_ASAP7_75t_R.sv
done > "$out/clock_gates.sv"

# Traced signals
# Power needs only the pins of the cells and the ports. Tracing is off for the
# bench and the model, whose signals are not needed, and for the nets of the
# netlists and the internal signals of the cell models, which would more than
# double the build.
# The simulator traces what it inlines into a module (a submodule's ports and
# the pins of its cells) only where the line that instantiates the submodule
# is traced. The bench's instance of rdu_top is not, so the top's netlist is
# kept a module of its own (no_inline) under the wrapper: inlined into the
# bench, its own cells got no activity, and only the tiles, which are not
# inlined, did.
{
  echo '`verilator_config'
  echo 'tracing_off -file "tb/*"'
  echo 'no_inline -module "rdu_top_netlist"'
  echo 'tracing_off -file "model/*"'
  echo 'tracing_off -file "rtl/rdu_pkg.sv"'
  for file in "$out/cells.sv" "$out/rdu_tile.v" "$out/rdu_top.v"; do
    awk -v file="$file" '
      function flush() {
        if (first) printf "tracing_off -file \"%s\" -lines %d-%d\n", file, first, last
        first = 0
      }
      /^module / { delete port }
      /^ +(input|output|inout) / { name = $NF; sub(/;$/, "", name); port[name] = 1 }
      /^ +(wire|reg) / {
        name = $NF
        sub(/;$/, "", name)
        if (!(name in port)) {
          if (!first) first = NR
          last = NR
          next
        }
      }
      { flush() }
      END { flush() }' "$file"
  done
} > "$out/trace.vlt"

# Simulation build
verilator --cc --main --exe --timing --trace-saif --timescale 1ns/1ps -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP -Wno-TIMESCALEMOD \
  --Mdir "$out/obj" --prefix Vpower --top-module rdu_power_window -o power_bench \
  --output-split 20000 --output-split-cfuncs 2000 "$out/trace.vlt" \
  "$out/cells.sv" "$out/clock_gates.sv" sim/fakeregfile_128x64.sv $sim_netlists "$out/rdu_top_wrapper.sv" \
  rtl/rdu_pkg.sv model/rdu_model.sv tb/rdu_tb_pkg.sv tb/rdu_tb.sv scripts/power_window.sv \
  > "$out/verilate.log" 2>&1 || { tail -20 "$out/verilate.log"; fail "verilator"; }
make -s -C "$out/obj" -f Vpower.mk -j "$jobs" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "compile"; }

# Whole runs
# Each run must pass on the netlists, and gives its window in FIGURE lines.
for run in $runs; do
  timeout 3600 "$out/obj/power_bench" +test=$run +period_ns=$period_ns > "$out/$run.check.log" 2>&1 &
done
wait
for run in $runs; do
  if ! grep -q '^BENCH PASS$' "$out/$run.check.log" || grep -q 'BENCH FAIL' "$out/$run.check.log"; then
    grep 'BENCH FAIL' "$out/$run.check.log" || tail -5 "$out/$run.check.log"
    fail "$run run on the netlists"
  fi
done

# Windows, in whole ps
for run in $runs; do
  awk -v run=$run -v period=$period_ns -v trim=$latency_cycles '
    $1 == "FIGURE" && $2 == "window_start_ns" { start = $3 }
    $1 == "FIGURE" && $2 == "window_end_ns" { end = $3 }
    END {
      if (start == "" || end == "") exit 1
      from = int((start + trim * period) * 1000 + 0.5)
      to = int((end - trim * period) * 1000 + 0.5)
      if (to - from < 500 * period * 1000) exit 1
      printf "%s %d %d\n", run, from, to
    }' "$out/$run.check.log" || fail "no window in the $run run"
done > "$out/windows.txt"

# Windowed runs
while read -r run from to; do
  timeout 3600 "$out/obj/power_bench" +test=$run +period_ns=$period_ns +power_saif="$out/$run.raw.saif" \
    +power_from_ns=$(awk -v t=$from 'BEGIN {printf "%.3f", t / 1000}') \
    +power_to_ns=$(awk -v t=$to 'BEGIN {printf "%.3f", t / 1000}') > "$out/$run.window.log" 2>&1 &
done < "$out/windows.txt"
wait

# The file's durations count from time zero. They are set to the window, and
# every high time must fit inside it. Scopes beside the bench (packages) are
# dropped, because the power tool reads one top instance. The wrapper's level
# (dut/netlist) is taken out, so that the top's cells and tiles stand under
# dut as in the design.
while read -r run from to; do
  grep -q '^POWER WINDOW ' "$out/$run.window.log" || fail "$run window run"
  awk -v window=$((to - from)) '
    /^ \(INSTANCE / && $2 != "rdu_power_window" { skip = 1 }
    skip { if (/^ \)$/) skip = 0; next }
    $0 == "   (INSTANCE dut" { in_dut = 1 }
    in_dut && $0 == "    (INSTANCE netlist" { in_netlist = 1; wrappers++; next }
    in_netlist && $0 == "    )" { in_netlist = 0; next }
    in_netlist { sub(/^ /, "") }
    /^\(DURATION / { print "(DURATION " window ")"; next }
    { sub(/\(INSTANCE powerinst_/, "(INSTANCE _") }
    match($0, /\(T1 [0-9]+\)/) {
      high = substr($0, RSTART + 4, RLENGTH - 5) + 0
      if (high > window) bad = 1
      sub(/\(T0 [0-9]+\)/, "(T0 " window - high ")")
    }
    { print }
    END {
      if (wrappers != 1 || in_netlist) exit 2
      exit bad
    }' "$out/$run.raw.saif" > "$out/$run.saif" || fail "$run activity outside its window or without the netlist's scope"
  rm "$out/$run.raw.saif"
  echo "$run: window $from to $to ps, $(( (to - from) / 943 )) cycles"
done < "$out/windows.txt"

# One file for each tile and one for the top's own cells, which keeps only
# the tiles' ports. The power tool reads a whole file for every scope, so
# sixteen reads of the full file would take most of an hour.
for run in $runs; do
  awk -v prefix="$out/$run" '
    function close_tile() {
      print "   )\n  )\n )\n)" > tile_file
      close(tile_file)
    }
    !started {
      print > (prefix ".rdu_top.saif")
      if ($0 == " (INSTANCE rdu_power_window") started = 1
      else header = header $0 "\n"
      next
    }
    /^    \(INSTANCE u_tile_r[0-3]c[0-3]$/ {
      tile_file = prefix "." $2 ".saif"
      printf "%s", header > tile_file
      print " (INSTANCE rdu_power_window\n  (INSTANCE bench\n   (INSTANCE dut" > tile_file
      in_tile = 1
      tiles++
    }
    in_tile {
      print > tile_file
      if ($0 == "    )") {
        close_tile()
        in_tile = 0
      } else if (/^     \(INSTANCE /) {
        inner = 1
      }
      if (!inner) print > (prefix ".rdu_top.saif")
      if (inner && $0 == "     )") inner = 0
      next
    }
    { print > (prefix ".rdu_top.saif") }
    END { exit tiles != 16 }' "$out/$run.saif" || fail "$run activity has not sixteen tiles"
  rm "$out/$run.saif"
done

# Instances of the top's netlist (cells, macros and tiles) that have activity
instances=$(awk '/^ [A-Za-z0-9_]+ / && $1 != "wire" && $1 != "input" && $1 != "output" && $1 != "assign"' "$out/rdu_top.v" | wc -l)
for run in $runs; do
  echo "$run: $(grep -c '^    (INSTANCE ' "$out/$run.rdu_top.saif") of $instances instances of rdu_top in the activity"
done
echo "power activity: done"
