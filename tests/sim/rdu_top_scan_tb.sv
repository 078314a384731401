// Scan shift through every chain of the rdu_top netlist over the tile netlists
`timescale 1ns/1ps

module rdu_top_scan_tb;

  // CHAIN_COUNT, LONGEST, chain_length, tile_flops, flop_value and
  // sample_flops come from the chain lists of both levels, written into
  // scan_chains.svh by scripts/check_scan_top.sh.
  `include "scan_chains.svh"

  localparam int FIRST_FABRIC_CHAIN = 16;
  localparam int PEEK_CYCLES = 16;
  localparam int SHIFT_CYCLES = LONGEST + 64;
  localparam int MATCH_CYCLES = 32;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          fab_clk = 1'b0;
  logic          fab_rst_n = 1'b1;
  logic          scan_en = 1'b1;
  logic [17:0]   scan_in = '0;
  logic [17:0]   scan_out;
  logic          seq_valid = 1'b0;
  logic [1:0]    seq_slot = '0;
  logic [1:0]    seq_op = '0;
  logic [15:0]   seq_ref = '0;
  logic          seq_mask_valid = 1'b0;
  logic [1:0]    seq_mask_slot = '0;
  logic          seq_mask_col = 1'b0;
  logic [31:0]   seq_mask = '0;
  logic          seq_accept;
  logic [3:0]    seq_ready;
  logic          seq_error;
  logic          flag_valid;
  logic [1:0]    flag_slot;
  logic [1023:0] flag_adv;
  logic          plane_tvalid = 1'b0;
  logic          plane_tready;
  logic [63:0]   plane_tdata = '0;
  logic          plane_tlast = 1'b0;
  logic [1:0]    plane_tdest = '0;
  logic          ahb_hsel = 1'b0;
  logic [7:0]    ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  bit pattern [CHAIN_COUNT][SHIFT_CYCLES];
  bit observed [CHAIN_COUNT][SHIFT_CYCLES];
  int mismatches [CHAIN_COUNT];
  int errors = 0;
  int unsigned random_state = 32'h2545_f491;

  rdu_top dut (.*);

  // Both clocks at 10 ns, fab_clk 2 ns behind clk. Inputs change and outputs
  // are sampled on the falling edge of fab_clk, when both domains have shifted.
  always #5 clk = ~clk;

  initial begin
    #2;
    forever #5 fab_clk = ~fab_clk;
  end

  // Xorshift rather than $random, so that the pattern is the same in every
  // simulator
  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[31];
  endfunction

  // Every flop has only QN, so a bit that entered at edge t sits in the flop at
  // position p after edge t + p, inverted p + 1 times.
  function automatic bit expected(int chain, int position, int cycle);
    return pattern[chain][cycle - position] ^ ((position + 1) % 2);
  endfunction

  // The script names the flop of each position in the log.
  task automatic check_flops(int cycle);
    sample_flops();
    for (int k = 0; k < CHAIN_COUNT; k++) begin
      for (int p = 0; p < chain_length(k); p++) begin
        if (flop_value[k][p] != expected(k, p, cycle)) begin
          errors++;
          mismatches[k]++;
          if (mismatches[k] <= 5) begin
            $display("chain %0d position %0d holds %b after edge %0d, expected %b",
              k, p, flop_value[k][p], cycle, expected(k, p, cycle));
          end
        end
      end
    end
  endtask

  // Shortest chain that explains what came out at scan_out over at least
  // MATCH_CYCLES edges, or 0
  function automatic int measured_length(int chain);
    for (int length = 1; length <= SHIFT_CYCLES - MATCH_CYCLES; length++) begin
      bit match = 1'b1;
      for (int t = length - 1; t < SHIFT_CYCLES && match; t++) begin
        match = observed[chain][t] == expected(chain, length - 1, t);
      end
      if (match) begin
        return length;
      end
    end
    return 0;
  endfunction

  initial begin
    if (CHAIN_COUNT != $bits(scan_in)) begin
      $display("scan shift check: FAIL (%0d chains listed for %0d scan inputs)", CHAIN_COUNT, $bits(scan_in));
      $finish;
    end

    for (int k = 0; k < CHAIN_COUNT; k++) begin
      mismatches[k] = 0;
      for (int t = 0; t < SHIFT_CYCLES; t++) begin
        pattern[k][t] = random_bit();
      end
    end

    for (int t = 0; t < SHIFT_CYCLES; t++) begin
      for (int k = 0; k < CHAIN_COUNT; k++) begin
        scan_in[k] = pattern[k][t];
      end
      @(negedge fab_clk);

      for (int k = 0; k < CHAIN_COUNT; k++) begin
        observed[k][t] = scan_out[k];
        if (t >= chain_length(k) - 1 && scan_out[k] !== expected(k, chain_length(k) - 1, t)) begin
          errors++;
          mismatches[k]++;
          if (mismatches[k] <= 5) begin
            $display("scan_out[%0d] is %b after edge %0d, expected %b (chain of %0d flops)",
              k, scan_out[k], t, expected(k, chain_length(k) - 1, t), chain_length(k));
          end
        end
      end

      if (t >= LONGEST && t < LONGEST + PEEK_CYCLES) begin
        check_flops(t);
      end
    end

    for (int k = 0; k < CHAIN_COUNT; k++) begin
      automatic int length = measured_length(k);
      automatic string clock = "clk";
      automatic string seen = "pattern not seen";
      if (k >= FIRST_FABRIC_CHAIN) begin
        clock = "fab_clk";
      end
      if (length > 0) begin
        seen = $sformatf("pattern after %0d edges", length);
      end
      if (length != chain_length(k)) begin
        errors++;
      end
      $display("chain %0d (%s): listed %0d flops (%0d in tiles), %s, %0d mismatches",
        k, clock, chain_length(k), tile_flops(k), seen, mismatches[k]);
    end
    if (errors == 0) begin
      $display("scan shift check: PASS");
    end else begin
      $display("scan shift check: FAIL (%0d)", errors);
    end
    $finish;
  end

endmodule
