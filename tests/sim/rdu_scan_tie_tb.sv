// scan_out of rdu_top's RTL reads 0 in every cycle, whatever scan_en, scan_in
// and the resets do (Interface of rdu_top, Clocks and resets: scan_out is 0
// until the chains are stitched in the layout). Four-state, so X or Z fails too.
`timescale 1ns/1ps

module rdu_scan_tie_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 300;
  localparam int SHOW = 5;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          fab_clk = 1'b0;
  logic          fab_rst_n = 1'b0;
  logic          scan_en = 1'b0;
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

  int seed = 28;
  int samples = 0;
  int failures = 0;
  int scan_en_high = 0;
  bit done = 1'b0;

  always #0.4715 clk = ~clk;
  always #1.0 fab_clk = ~fab_clk;

  rdu_top dut (.*);

  task automatic sample(string edge_name);
    samples++;
    if (scan_out !== 18'h0) begin
      if (failures < SHOW) begin
        $display("scan_out %b at %s edge, %.3f ns, scan_en %b, rst_n %b, fab_rst_n %b",
          scan_out, edge_name, $realtime, scan_en, rst_n, fab_rst_n);
      end
      failures++;
    end
  endtask

  always @(negedge clk) if (!done) sample("clk");
  always @(negedge fab_clk) if (!done) sample("fab_clk");

  // scan inputs change at every clk cycle
  always @(posedge clk) begin
    if (!done) begin
      #0.2;
      scan_in = 18'($random(seed));
      scan_en = $random(seed);
      scan_en_high += scan_en;
    end
  end

  initial begin
    // power-up with both resets low
    repeat (RESET_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    // a reserved command, which must set seq_error, then each reset alone
    @(negedge clk);
    seq_valid = 1'b1;
    seq_op = 2'd3;
    @(negedge clk);
    seq_valid = 1'b0;
    seq_op = 2'd0;
    repeat (20) @(posedge clk);
    if (seq_error !== 1'b1) begin
      $display("seq_error %b after the reserved command, expected 1", seq_error);
      failures++;
    end
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    fab_rst_n = 1'b0;
    repeat (5) @(posedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    done = 1'b1;

    $display("%0d samples of scan_out at clk and fab_clk edges, scan_en high in %0d clk cycles",
      samples, scan_en_high);
    if (failures == 0) begin
      $display("scan-tie check: PASS");
    end else begin
      $display("scan-tie check: FAIL (%0d)", failures);
    end
    $finish;
  end

endmodule
