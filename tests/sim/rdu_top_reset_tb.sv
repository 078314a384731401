// Four-state power-up of rdu_top with idle inputs, then one ERROR set and clear
`timescale 1ns/1ps

module rdu_top_reset_tb;

  localparam int RESET_CYCLES = 6;
  localparam int CHECK_CYCLES = 100;
  localparam int CLEAR_CYCLES = 12;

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

  int failures = 0;
  int unknown_cycles [8];

  always #0.4715 clk = ~clk;
  always #1.0 fab_clk = ~fab_clk;

  rdu_top dut (.*);

  // Reduction XOR turns any X or Z bit into X. Icarus 13 can get $isunknown
  // wrong on a concatenation, so it is not used here.
  task automatic expect_known(int index, string name, logic [17:0] value, int cycle);
    if ((^value) === 1'bx) begin
      failures++;
      if (unknown_cycles[index] == 0) begin
        $display("unknown %s, %0d cycles after the resets rise", name, cycle);
      end
      unknown_cycles[index]++;
    end
  endtask

  task automatic reserved_command();
    @(negedge clk);
    seq_valid = 1'b1;
    seq_slot = 2'd0;
    seq_op = 2'd3;
    @(negedge clk);
    seq_valid = 1'b0;
    seq_op = 2'd0;
  endtask

  task automatic ahb_write(logic [7:0] address, logic [31:0] data);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge fab_clk);
    ahb_hwdata = '0;
  endtask

  // power-up and release
  initial begin
    repeat (RESET_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;

    for (int index = 0; index < 8; index++) begin
      unknown_cycles[index] = 0;
    end

    // control outputs
    // flag_slot and flag_adv are data that hold their value until the first
    // command, and ahb_hrdata counts only in a read, so none of them is checked.
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known(0, "seq_accept", 18'(seq_accept), cycle);
      expect_known(1, "seq_ready", 18'(seq_ready), cycle);
      expect_known(2, "seq_error", 18'(seq_error), cycle);
      expect_known(3, "flag_valid", 18'(flag_valid), cycle);
      expect_known(4, "plane_tready", 18'(plane_tready), cycle);
      expect_known(5, "ahb_hreadyout", 18'(ahb_hreadyout), cycle);
      expect_known(6, "ahb_hresp", 18'(ahb_hresp), cycle);
      expect_known(7, "scan_out", scan_out, cycle);
    end

    // out of reset
    if (seq_accept !== 1'b1 || plane_tready !== 1'b1 || ahb_hreadyout !== 1'b1) begin
      $display("not out of reset after %0d cycles: seq_accept %b plane_tready %b ahb_hreadyout %b",
        CHECK_CYCLES, seq_accept, plane_tready, ahb_hreadyout);
      failures++;
    end

    // an ERROR set and its clear
    // The clear handshake has no reset of its own in either domain, so a
    // request or mask left unknown would make the cleared bit unknown.
    reserved_command();
    repeat (6) @(negedge clk);
    if (seq_error !== 1'b1) begin
      $display("seq_error %b after a reserved command, not 1", seq_error);
      failures++;
    end

    ahb_write(8'h08, 32'h1);
    repeat (CLEAR_CYCLES) @(negedge fab_clk);
    if (seq_error !== 1'b0) begin
      $display("seq_error %b %0d fab_clk cycles after an ERROR clear, not 0", seq_error, CLEAR_CYCLES);
      failures++;
    end

    if (failures == 0) begin
      $display("reset-x check: PASS");
    end else begin
      $display("reset-x check: FAIL (%0d)", failures);
    end
    $finish;
  end

endmodule
