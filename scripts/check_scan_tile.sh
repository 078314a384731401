#!/bin/bash
# Scan shift simulation through every chain of the placed rdu_tile
set -euo pipefail

out=${1:?usage: check_scan_tile.sh OUT_DIR DATABASE CHAIN_LIST [BAD_INPUT_SCRIPT]}
database=$2
chain_list=$3
bad_script=${4:-}
rm -rf "$out"
mkdir -p "$out"
for file in "$database" "$chain_list"; do
  if [ ! -f "$file" ]; then
    echo "scan shift check: FAIL (missing $file)"
    exit 1
  fi
done

# Netlist
# Instances without pins (taps) are dropped, because no cell model has them.
{
  echo "read_db $database"
  if [ -n "$bad_script" ]; then
    echo "set chain_list $chain_list"
    echo "source $bad_script"
  fi
  echo "write_verilog $out/rdu_tile_raw.v"
} > "$out/write_netlist.tcl"
openroad -threads 1 -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
  || { cat "$out/write_netlist.log"; echo "scan shift check: FAIL (netlist)"; exit 1; }
sed -E '/^ [A-Za-z0-9_]+ [^ ]+ \(\);$/d' "$out/rdu_tile_raw.v" > "$out/rdu_tile.v"

# Cell models from the kit's Liberty, clock gates aside
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    reads="$reads read_liberty -ignore_miss_func $libraries/asap7sc7p5t_$group;"
  done
done
yosys -q -l "$out/models.log" -p "$reads proc; write_verilog -noattr $out/cells.v" > /dev/null \
  || { tail "$out/models.log"; echo "scan shift check: FAIL (cell models)"; exit 1; }

# Chain list as testbench include
awk -v out="$out/scan_chains.svh" '
  /^#/ || NF == 0 { next }
  NF != 3 || $2 != length_of[$1] + 0 { print "bad line " NR ": " $0; bad = 1; exit }
  {
    length_of[$1] = $2 + 1
    if ($1 + 1 > chains) chains = $1 + 1
    peeks = peeks sprintf("    expect_flop(%d, %d, dut.\\%s .QN, \"%s\", cycle);\n", $1, $2, $3, $3)
  }
  END {
    if (bad) exit 1
    if (chains == 0) { print "no chains"; exit 1 }
    longest = 0
    cases = ""
    for (k = 0; k < chains; k++) {
      cases = cases sprintf("    %d: return %d;\n", k, length_of[k])
      if (length_of[k] > longest) longest = length_of[k]
    }
    printf "localparam int CHAIN_COUNT = %d;\n", chains > out
    printf "function automatic int chain_length(int chain);\n  case (chain)\n%s    default: return 0;\n  endcase\nendfunction\n\n", cases > out
    printf "localparam int LONGEST = %d;\n\n", longest > out
    printf "task automatic check_flops(int cycle);\n%sendtask\n", peeks > out
  }' "$chain_list" || { echo "scan shift check: FAIL (chain list $chain_list)"; exit 1; }

# Liberty gives the clock gates no function. Every size in the netlist takes
# the project's model of ICGx1.
for cell in $(grep -ho '^ *ICGx[0-9a-zA-Z]*_ASAP7_75t_[RLS]*' "$out/rdu_tile.v" | sort -u); do
  [ "$cell" = ICGx1_ASAP7_75t_R ] && continue
  cat <<EOF
module $cell (input CLK, input ENA, input SE, output GCLK);
  ICGx1_ASAP7_75t_R u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

EOF
done > "$out/clock_gates.v"

# Simulation
iverilog -g2012 -o "$out/scan.vvp" -s rdu_tile_scan_tb -I "$out" \
  "$out/cells.v" tests/sim/ICGx1_ASAP7_75t_R.sv "$out/clock_gates.v" "$out/rdu_tile.v" tests/sim/rdu_tile_scan_tb.sv \
  2> "$out/compile.log" || { cat "$out/compile.log"; echo "scan shift check: FAIL (compile)"; exit 1; }
timeout 600 vvp -n "$out/scan.vvp" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log"
grep -q '^scan shift check: PASS$' "$out/sim.log"
