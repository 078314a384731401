#!/bin/bash
# Scan shift simulation through every chain of rdu_top, with the tiles as their own netlist
set -euo pipefail

usage="usage: check_scan_top.sh OUT_DIR TOP_DATABASE TOP_CHAIN_LIST TILE_DATABASE TILE_CHAIN_LIST [BAD_INPUT_SCRIPT]"
out=${1:?$usage}
top_database=${2:?$usage}
top_chain_list=${3:?$usage}
tile_database=${4:?$usage}
tile_chain_list=${5:?$usage}
bad_script=${6:-}
threads=${SCAN_THREADS:-3}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "scan shift check: FAIL ($1)"
  exit 1
}

for file in "$top_database" "$top_chain_list" "$tile_database" "$tile_chain_list" $bad_script; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "no $tool"
done

# Netlists
# A database is written out first, and the bad input script edits the top's.
# Instances without pins (taps) are dropped, because no cell model has them.
write_netlist() {
  local database=$1 name=$2 edit=$3
  case "$database" in
    *.odb)
      {
        echo "read_db $database"
        if [ -n "$edit" ]; then
          echo "set chain_list $top_chain_list"
          echo "source $edit"
        fi
        echo "write_verilog $out/${name}_raw.v"
      } > "$out/write_$name.tcl"
      openroad -threads 1 -no_init -no_splash -exit "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1 \
        || { cat "$out/write_$name.log"; fail "netlist of $name"; }
      if grep -q '^\[ERROR' "$out/write_$name.log"; then
        cat "$out/write_$name.log"
        fail "netlist of $name"
      fi
      ;;
    *.v)
      [ -z "$edit" ] || fail "a bad input script needs a database"
      cp "$database" "$out/${name}_raw.v"
      ;;
    *)
      fail "$database is neither a database nor a netlist"
      ;;
  esac
  sed -E '/^ [A-Za-z0-9_]+ [^ ]+ \(\);$/d' "$out/${name}_raw.v" > "$out/$name.v"
  grep -q "^module $name" "$out/$name.v" || fail "no module $name in $database"
}

write_netlist "$top_database" rdu_top "$bad_script"
write_netlist "$tile_database" rdu_tile ""

# Cell models from the kit's Liberty
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    reads="$reads read_liberty -ignore_miss_func $libraries/asap7sc7p5t_$group;"
  done
done
yosys -q -l "$out/models.log" -p "$reads proc; write_verilog -noattr $out/cells.v" > /dev/null \
  || { tail "$out/models.log"; fail "cell models"; }

# Liberty gives the clock gates no function. Every size in the netlists takes
# the project's model of ICGx1.
for cell in $(grep -ho '^ *ICGx[0-9a-zA-Z]*_ASAP7_75t_[RLS]*' "$out/rdu_top.v" "$out/rdu_tile.v" | sort -u); do
  [ "$cell" = ICGx1_ASAP7_75t_R ] && continue
  cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  ICGx1_ASAP7_75t_R u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

EOF
done > "$out/clock_gates.v"

# Chain lists as testbench include
# A top chain line naming a tile stands for that tile's chain k, where k is the
# top chain modulo 4, and is expanded here into the tile's flops.
awk -v out="$out/scan_chains.svh" -v samples="$out/scan_samples.svh" -v flops_file="$out/scan_flops.txt" '
  function fail(message) { print message; bad = 1; exit }
  function sample(path, name) {
    printf "  flop_value[%d][%d] = dut.%s .QN;\n", $1, flops[$1], path > samples
    print $1, flops[$1], name > flops_file
    flops[$1]++
  }
  FNR == 1 { list++ }
  /^#/ || NF == 0 { next }
  NF != 3 || $2 != count[list, $1] + 0 { fail("bad line " FNR " of " FILENAME ": " $0) }
  list == 1 {
    tile_flop[$1, $2] = $3
    count[1, $1] = $2 + 1
    next
  }
  {
    count[2, $1] = $2 + 1
    if ($1 + 1 > chains) chains = $1 + 1
    if ($3 ~ /^u_tile_r[0-9]+c[0-9]+$/) {
      k = $1 % 4
      if (count[1, k] == 0) fail("the tile has no chain " k ", line " FNR " of " FILENAME)
      for (p = 0; p < count[1, k]; p++) {
        sample($3 ".\\" tile_flop[k, p], $3 "/" tile_flop[k, p])
      }
      tile_part[$1] += count[1, k]
    } else {
      sample("\\" $3, $3)
    }
  }
  END {
    if (bad) exit 1
    if (chains == 0) fail("no chains")
    longest = 0
    for (c = 0; c < chains; c++) {
      if (flops[c] > longest) longest = flops[c]
    }
    printf "localparam int CHAIN_COUNT = %d;\nlocalparam int LONGEST = %d;\n\n", chains, longest > out
    print "function automatic int chain_length(int chain);\n  case (chain)" > out
    for (c = 0; c < chains; c++) printf "    %d: return %d;\n", c, flops[c] > out
    print "    default: return 0;\n  endcase\nendfunction\n" > out
    print "function automatic int tile_flops(int chain);\n  case (chain)" > out
    for (c = 0; c < chains; c++) printf "    %d: return %d;\n", c, tile_part[c] > out
    print "    default: return 0;\n  endcase\nendfunction\n" > out
    print "bit flop_value [" chains "][" longest "];\n" > out
    print "task automatic sample_flops();\n`include \"scan_samples.svh\"\nendtask" > out
  }' "$tile_chain_list" "$top_chain_list" || fail "chain lists"

# Build
verilator --binary --timing -j "$threads" --threads 1 -O3 --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --timescale 1ns/1ps --output-split-cfuncs 2000 \
  --top-module rdu_top_scan_tb -Mdir "$out/obj" -I"$out" -CFLAGS -O1 \
  "$out/cells.v" tests/sim/ICGx1_ASAP7_75t_R.sv "$out/clock_gates.v" sim/fakeregfile_128x64.sv \
  "$out/rdu_tile.v" "$out/rdu_top.v" tests/sim/rdu_top_scan_tb.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; fail "build"; }

# Simulation
# Every flop starts from its own random value.
timeout 600 "$out/obj/Vrdu_top_scan_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$out/sim.log" 2>&1 \
  || echo "simulation ended with status $?" >> "$out/sim.log"
awk 'NR == FNR { name[$1 " " $2] = $3; next }
  /^chain [0-9]+ position [0-9]+ / { $0 = $0 " at " name[$2 " " $4] }
  { print }' "$out/scan_flops.txt" "$out/sim.log"
grep -q '^scan shift check: PASS$' "$out/sim.log"
