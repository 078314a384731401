// LINES reads through compute resets, with the line count's first synchronizer stage taking part of a change
`timescale 1ns/100fs

module rdu_lines_capture_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real FAB_PERIOD = 2.0;
  localparam real FAB_PHASE = 0.3;
  localparam real CROSSING_DELAY = 0.943;
  localparam int LINES_BEFORE = 5;
  localparam int PACKET_BEATS = 256;
  localparam int ROUNDS = 3;
  localparam int TRIALS = 8 * ROUNDS + 3;
  localparam bit [7:0] ADDR_LINES = 8'h10;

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
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  // This slave is alone on the bus.
  assign ahb_hready = ahb_hreadyout;

  // clk posedges fall on half picoseconds and fab_clk edges on whole ones, so
  // the two never meet and the order of events at an edge is never in doubt.
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(FAB_PHASE);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2);
    end
  end

  rdu_top dut (.*);

  // rst_n timings and mixtures
  // Each trial gives where rst_n falls after a clk edge, where the count's
  // reset lands before the next fab_clk edge, how long rst_n stays low, and
  // which mixture of the changed bits stage1 takes. Each round of eight
  // trials lands inside the crossing window and brings all eight mixtures of
  // 0111 -> 0000. The next trial lets rst_n fall just after a fab_clk edge, so
  // that the mixture is taken at the first edge after the fall, and the last
  // two land outside the window.
  real fall_after_clk [TRIALS];
  real reset_before_fab [TRIALS];
  real low_time [TRIALS];
  int mixture_number [TRIALS];
  real low_times [3] = '{0.3, 1.5, 30.0};

  function automatic void plan_trials();
    for (int index = 0; index < TRIALS; index++) begin
      int round = index / 8;
      int step = index % 8;
      fall_after_clk[index] = 0.05 + 0.11 * ((3 * step + 5 * round) % 8);
      reset_before_fab[index] = 0.05 + 0.11 * step + 0.03 * round;
      low_time[index] = low_times[(step + round) % 3];
      mixture_number[index] = (step + 3 * round) % 8;
    end
    fall_after_clk[TRIALS - 3] = 0.90;
    reset_before_fab[TRIALS - 3] = 0.06;
    low_time[TRIALS - 3] = 0.3;
    mixture_number[TRIALS - 3] = 2;
    fall_after_clk[TRIALS - 2] = 0.40;
    reset_before_fab[TRIALS - 2] = 1.20;
    fall_after_clk[TRIALS - 1] = 0.80;
    reset_before_fab[TRIALS - 1] = 1.75;
  endfunction

  int trial = -1;
  int failures = 0;
  int mixed_captures = 0;
  int reads = 0;
  logic [15:0] lines_old = '0;
  logic [15:0] lines_new = '0;
  bit mixed [TRIALS];
  logic [15:0] captured [TRIALS];
  realtime fall_time [TRIALS];
  realtime count_reset_time [TRIALS];

  function automatic logic [15:0] gray_to_binary(logic [15:0] gray);
    logic [15:0] value = gray;
    for (int shift = 1; shift < 16; shift *= 2) value ^= value >> shift;
    return value;
  endfunction

  // crossing window
  // Whenever comp_lines_gray changes less than the crossing's max delay before
  // a fab_clk edge, stage1 is given a mixture of the old and new bits just
  // after that edge, in place of the new value that the flop took.
  logic [15:0] gray_before = '0;
  logic [15:0] gray_held = '0;
  realtime gray_change_time = -100.0;

  always @(dut.u_fabric.u_sync_lines.async_in) begin
    gray_before = gray_held;
    gray_held = dut.u_fabric.u_sync_lines.async_in;
    gray_change_time = $realtime;
    if (trial >= 0 && gray_held == 0 && gray_before != 0) count_reset_time[trial] = $realtime;
  end

  always @(posedge fab_clk) begin
    logic [15:0] taken;
    logic [15:0] changed;
    logic [15:0] new_bits;
    logic [15:0] mixture;
    int pattern;
    int position;

    taken = dut.u_fabric.u_sync_lines.async_in;
    changed = taken ^ gray_before;
    if ($realtime - gray_change_time < CROSSING_DELAY && changed != 0) begin
      pattern = $countones(changed) > 1 && trial >= 0 ? mixture_number[trial] : $urandom;
      new_bits = '0;
      position = 0;
      for (int b = 0; b < 16; b++) begin
        if (changed[b]) begin
          new_bits[b] = pattern[position];
          position++;
        end
      end
      mixture = gray_before ^ new_bits;
      if ($countones(changed) > 1) begin
        mixed_captures++;
        if (trial >= 0) begin
          mixed[trial] = 1;
          captured[trial] = mixture;
        end
      end
      #0.001;
      dut.u_fabric.u_sync_lines.stage1 = mixture;
    end
  end

  // LINES reads back to back
  bit reading = 0;
  bit data_phase = 0;

  always @(negedge fab_clk) begin
    if (data_phase && ahb_hreadyout) begin
      logic [15:0] value;
      value = ahb_hrdata[15:0];
      reads++;
      if (ahb_hrdata[31:16] != 0 || (value != lines_old && value != lines_new)) begin
        failures++;
        if (failures <= 50) begin
          $display("LINES read 0x%08h ending at %0.3f ns in trial %0d, the counter held %0d then %0d",
            ahb_hrdata, $realtime + FAB_PERIOD / 2, trial, lines_old, lines_new);
        end
      end
    end
    ahb_hsel = reading;
    ahb_htrans = reading ? 2'b10 : 2'b00;
    ahb_haddr = ADDR_LINES;
  end

  always @(posedge fab_clk) data_phase <= ahb_hready & ahb_hsel & ahb_htrans[1];

  // stimulus
  task automatic send_packet(int slot);
    @(negedge fab_clk);
    for (int beat = 0; beat < PACKET_BEATS; beat++) begin
      plane_tvalid = 1'b1;
      plane_tdata = {4{16'(beat)}};
      plane_tlast = beat == PACKET_BEATS - 1;
      plane_tdest = 2'(slot);
      while (!plane_tready) @(negedge fab_clk);
      @(negedge fab_clk);
    end
    plane_tvalid = 1'b0;
    plane_tlast = 1'b0;
  endtask

  task automatic line_start(int slot);
    @(negedge clk);
    while (!seq_ready[slot] || !seq_accept) @(negedge clk);
    seq_valid = 1'b1;
    seq_slot = 2'(slot);
    seq_op = 2'd1;
    lines_new = lines_old + 16'd1;
    @(negedge clk);
    seq_valid = 1'b0;
    repeat (40) @(negedge clk);
    lines_old = lines_new;
  endtask

  // Five packets through the stream, each taken by a line start
  task automatic count_lines();
    fork
      for (int k = 0; k < LINES_BEFORE; k++) send_packet(k % 4);
      for (int k = 0; k < LINES_BEFORE; k++) line_start(k % 4);
    join
    repeat (10) @(negedge fab_clk);
  endtask

  // The count's registers reset at the third clk edge after rst_n falls.
  task automatic compute_reset(int index);
    realtime count_reset;
    realtime next_fab_edge;
    int waited = 0;
    forever begin
      @(posedge clk);
      count_reset = $realtime + 3 * CLK_PERIOD;
      next_fab_edge = FAB_PHASE + FAB_PERIOD * $ceil((count_reset - FAB_PHASE) / FAB_PERIOD);
      if (next_fab_edge - count_reset > reset_before_fab[index] - 0.02
          && next_fab_edge - count_reset < reset_before_fab[index] + 0.02) break;
      waited++;
      if (waited > 2000) begin
        $display("lines-capture check: FAIL (no clk edge for trial %0d)", index);
        $finish;
      end
    end

    #(fall_after_clk[index]);
    lines_new = '0;
    rst_n = 1'b0;
    fall_time[index] = $realtime;
    #(low_time[index]);
    rst_n = 1'b1;
    @(posedge seq_accept);
    repeat (20) @(negedge fab_clk);
    lines_old = '0;
  endtask

  initial begin
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    plan_trials();

    repeat (6) @(posedge fab_clk);
    @(negedge fab_clk);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    @(posedge seq_accept);
    repeat (8) @(negedge fab_clk);
    reading = 1;

    for (int index = 0; index < TRIALS; index++) begin
      mixed[index] = 0;
      count_reset_time[index] = 0.0;
      trial = -1;
      count_lines();
      trial = index;
      compute_reset(index);
    end
    reading = 0;
    repeat (4) @(negedge fab_clk);

    for (int index = 0; index < TRIALS; index++) begin
      realtime next_edge;
      realtime phase;
      next_edge = FAB_PHASE + FAB_PERIOD * $ceil((count_reset_time[index] - FAB_PHASE) / FAB_PERIOD);
      phase = fall_time[index] - FAB_PHASE - FAB_PERIOD * $floor((fall_time[index] - FAB_PHASE) / FAB_PERIOD);
      if (!mixed[index]) begin
        $display("trial %0d: rst_n low %0.1f ns from %0.3f ns after a fab_clk edge, count cleared %0.3f ns before the next, taken whole",
          index, low_time[index], phase, next_edge - count_reset_time[index]);
      end else begin
        $display("trial %0d: rst_n low %0.1f ns from %0.3f ns after a fab_clk edge, count cleared %0.3f ns before the next, stage1 took %04b (%0d)",
          index, low_time[index], phase, next_edge - count_reset_time[index], captured[index][3:0], gray_to_binary(captured[index]));
      end
    end
    $display("%0d LINES reads, %0d captures mixed two or more bits", reads, mixed_captures);

    if (mixed_captures == 0) begin
      $display("lines-capture check: FAIL (no capture mixed two or more bits)");
    end else if (failures == 0) begin
      $display("lines-capture check: PASS");
    end else begin
      $display("lines-capture check: FAIL (%0d reads)", failures);
    end
    $finish;
  end

  initial begin
    #200000.0;
    $display("lines-capture check: FAIL (watchdog)");
    $finish;
  end

endmodule
