// ERROR clears through fabric resets, against slot control's unsynchronized read of the clear mask
`timescale 1ns/100fs

module rdu_clear_crossing_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real FAB_PERIOD = 2.0;
  localparam real FAB_PHASE = 0.3;
  localparam int PHASES = 4;
  localparam int FALLS = 80;
  localparam int SEQUENCES = PHASES * FALLS;
  localparam real FALL_STEP = 0.1;
  // keeps every edge of fab_rst_n off both clocks' edges
  localparam real FALL_FRACTION = 0.0002;
  localparam int REPORTED = 12;
  localparam bit [7:0] ADDR_ERROR = 8'h08;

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

  // clocks
  // clk rising edges fall on half picoseconds and fab_clk edges on whole ones,
  // so the two never meet. Before each sequence one clk low phase is
  // stretched by whole picoseconds to set the phase of clk against the
  // sequence's writes. A long clk cycle is allowed, so this changes nothing
  // else.
  realtime clk_edge = 0.0;
  real clk_stretch = 0.0;

  initial begin
    #(CLK_PERIOD / 2);
    forever begin
      clk_edge = $realtime;
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2 + clk_stretch);
      clk_stretch = 0.0;
    end
  end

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

  // sweep plan
  // The phase is the time from the fab_clk edge that ends the first write's
  // data phase to the next clk edge. At each of these four, slot control is
  // still taking the held clear at the edge where a fab_rst_n fall in the
  // first 2 ns takes effect, 0.14 to 0.76 ns before the clk edge that ends
  // the take. Below 0.114 ns and from 0.457 to 0.570 ns the clear has been
  // acknowledged by that edge.
  real phase_of [PHASES] = '{0.1805, 0.3875, 0.7095, 0.9165};
  real low_times [5] = '{0.7, 3.3, 5.1, 9.7, 13.9};

  real fall_offset [SEQUENCES];
  real low_time [SEQUENCES];
  bit crossing [SEQUENCES];
  bit taken_at_reset [SEQUENCES];
  bit clear_moved [SEQUENCES];
  bit mask_moved [SEQUENCES];
  bit missed [SEQUENCES];

  function automatic void plan_sequences();
    for (int index = 0; index < SEQUENCES; index++) begin
      int fall_index = index % FALLS;
      fall_offset[index] = FALL_STEP * fall_index + FALL_FRACTION;
      low_time[index] = low_times[(fall_index + index / FALLS) % 5];
    end
  endfunction

  // failure lines
  int failures = 0;
  int current = -1;
  bit checking = 0;

  function automatic string sequence_text(int index);
    if (index < 0) return "before the sweep";
    return $sformatf("sequence %0d (clk %0.4f ns after the first write, fab_rst_n down %0.4f ns after the second write for %0.1f ns)",
      index, phase_of[index / FALLS], fall_offset[index], low_time[index]);
  endfunction

  function automatic void fail_line(string text);
    failures++;
    if (failures <= REPORTED) $display("%s", text);
  endfunction

  // error_clear must move at clk edges only
  logic [3:0] error_clear_last = '0;

  always @(dut.u_slot_ctrl.error_clear) begin
    if (checking && $realtime - clk_edge > 0.0001) begin
      if (current >= 0) clear_moved[current] = 1;
      fail_line($sformatf("error_clear 0x%h -> 0x%h at %0.4f ns, between the clk edges at %0.4f and %0.4f ns, %s",
        error_clear_last, dut.u_slot_ctrl.error_clear, $realtime, clk_edge, clk_edge + CLK_PERIOD,
        sequence_text(current)));
    end
    error_clear_last = dut.u_slot_ctrl.error_clear;
  end

  // the mask must stand while slot control may take it
  logic [3:0] mask_last = '0;

  always @(dut.fab_clear_mask) begin
    if (checking && dut.u_slot_ctrl.clear_request_seen != dut.u_slot_ctrl.comp_clear_ack) begin
      if (current >= 0) mask_moved[current] = 1;
      fail_line($sformatf("fab_clear_mask 0x%h -> 0x%h at %0.4f ns while clear_request_seen %b differs from comp_clear_ack %b, %s",
        mask_last, dut.fab_clear_mask, $realtime, dut.u_slot_ctrl.clear_request_seen,
        dut.u_slot_ctrl.comp_clear_ack, sequence_text(current)));
    end
    mask_last = dut.fab_clear_mask;
  end

  // sequence progress
  // Fabric-side values are sampled on fab_clk falling edges, so each sample
  // is what the fabric's registers took at the rising edge before.
  bit watching = 0;
  logic request_last;
  int request_changes;
  bit first_acknowledged;
  bit held_sent;
  bit reset_taken;
  bit reset_judged;
  realtime reset_edge;

  always @(negedge fab_clk) begin
    if (watching) begin
      if (dut.fab_clear_req != request_last) begin
        request_last = dut.fab_clear_req;
        if (!reset_taken) begin
          request_changes++;
          if (request_changes == 2 && first_acknowledged && dut.fab_clear_mask == 4'h1) held_sent = 1;
        end
      end
      if (request_changes == 1 && dut.u_fabric.clear_ack_sync == dut.fab_clear_req) first_acknowledged = 1;
      if (!dut.u_fabric.rst_sync_n && !reset_taken) begin
        reset_taken = 1;
        reset_edge = $realtime + FAB_PERIOD / 2;
        crossing[current] = dut.fab_clear_req != dut.u_fabric.clear_ack_sync;
      end
    end
  end

  // Slot control's side is judged at the rising edge itself, since a clk edge
  // always lies between the falling and the rising fab_clk edge.
  always @(posedge fab_clk) begin
    if (watching && reset_taken && !reset_judged && $realtime > reset_edge - 0.01) begin
      reset_judged = 1;
      taken_at_reset[current] = dut.u_slot_ctrl.clear_request_seen != dut.u_slot_ctrl.comp_clear_ack;
    end
  end

  // stimulus
  task automatic miss(int index, string what);
    missed[index] = 1;
    fail_line($sformatf("%s did not run as intended: %s", sequence_text(index), what));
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
    ahb_hwdata = data;
    @(negedge fab_clk);
    ahb_hwdata = '0;
  endtask

  task automatic reserved_command();
    @(negedge clk);
    while (!seq_accept) @(negedge clk);
    seq_valid = 1'b1;
    seq_slot = 2'd0;
    seq_op = 2'd3;
    @(negedge clk);
    seq_valid = 1'b0;
    seq_op = 2'd0;
    repeat (4) @(negedge clk);
  endtask

  // Both sides are settled when the fabric serves the bus and the request,
  // slot control's copy, its acknowledge and the fabric's copy all agree.
  task automatic settle(int index);
    int waited = 0;
    forever begin
      @(negedge fab_clk);
      waited++;
      if (waited >= 8 && ahb_hreadyout && dut.u_fabric.rst_sync_n
          && dut.fab_clear_req == dut.u_fabric.clear_ack_sync
          && dut.fab_clear_req == dut.u_slot_ctrl.clear_request_seen
          && dut.fab_clear_req == dut.u_slot_ctrl.comp_clear_ack) break;
      if (waited > 200) begin
        if (index >= 0) miss(index, "the clear handshake did not settle");
        else fail_line("the clear handshake did not settle after power-up");
        break;
      end
    end
    repeat (4) @(negedge fab_clk);
  endtask

  function automatic real phase_stretch(realtime first_end, real phase);
    realtime natural_edge;
    real shift;
    natural_edge = clk_edge + CLK_PERIOD * $ceil((first_end - clk_edge) / CLK_PERIOD);
    shift = phase - (natural_edge - first_end);
    if (shift < 0.0) shift += CLK_PERIOD;
    shift = $rtoi(shift * 10000.0 + 0.5) / 10000.0;
    if (shift >= CLK_PERIOD - 0.00005) shift = 0.0;
    return shift;
  endfunction

  task automatic run_sequence(int index);
    realtime first_end;
    realtime second_end;
    realtime fall_time;
    realtime first_clk_edge;
    logic request_before;

    current = index;

    // held clear alternates between 1 -> 0 and 0 -> 1
    // A write of ERROR.NOT_READY, which is never set here, flips the request
    // and clears nothing.
    if (dut.fab_clear_req != 1'(index % 2)) begin
      ahb_write(ADDR_ERROR, 32'h2);
      settle(index);
    end

    reserved_command();

    // clk phase against the first write
    @(posedge clk);
    first_end = FAB_PHASE + FAB_PERIOD * $ceil(($realtime + 4.0 - FAB_PHASE) / FAB_PERIOD);
    second_end = first_end + 2 * FAB_PERIOD;
    fall_time = second_end + fall_offset[index];
    clk_stretch = phase_stretch(first_end, phase_of[index / FALLS]);

    // first ERROR write, data phase ending at first_end
    do @(negedge fab_clk); while ($realtime < first_end - 3.1);
    request_before = dut.fab_clear_req;
    request_last = request_before;
    request_changes = 0;
    first_acknowledged = 0;
    held_sent = 0;
    reset_taken = 0;
    reset_judged = 0;
    watching = 1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_ERROR;

    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h1;
    if (!dut.u_slot_ctrl.comp_error[0]) miss(index, "ERROR.COMMAND not set before the first write");

    do @(posedge clk); while ($realtime < first_end);
    first_clk_edge = $realtime;
    if (first_clk_edge - first_end < phase_of[index / FALLS] - 0.0001
        || first_clk_edge - first_end > phase_of[index / FALLS] + 0.0001) begin
      miss(index, $sformatf("clk edge %0.4f ns after the first write", first_clk_edge - first_end));
    end

    // second ERROR write, data phase ending at second_end
    @(negedge fab_clk);
    if (dut.fab_clear_req == request_before || dut.fab_clear_mask != 4'h1) miss(index, "the first write sent no clear");
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;

    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;

    // fabric reset, bus idle from the fall on
    fork
      begin
        #(fall_time - $realtime);
        fab_rst_n = 1'b0;
        ahb_hwdata = '0;
        #(low_time[index]);
        fab_rst_n = 1'b1;
      end
      begin
        @(negedge fab_clk);
        if (dut.u_fabric.u_registers.clear_pending != 4'h1 || dut.fab_clear_req == request_before) begin
          miss(index, "the second write was not held");
        end
        if (dut.u_slot_ctrl.comp_error[0]) miss(index, "the first clear left ERROR.COMMAND set");
      end
    join

    for (int waited = 0; !reset_judged && waited < 40; waited++) @(negedge fab_clk);
    if (!reset_judged) miss(index, "the fabric reset did not take effect");
    if (!first_acknowledged) miss(index, "the first clear was not acknowledged");
    if (!held_sent) miss(index, "the held clear was not sent before the reset took effect");
    settle(index);
    watching = 0;
    current = -1;
  endtask

  // sweep
  initial begin
    plan_sequences();

    repeat (6) @(posedge fab_clk);
    @(negedge fab_clk);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    @(posedge seq_accept);
    settle(-1);
    checking = 1;

    for (int index = 0; index < SEQUENCES; index++) run_sequence(index);
    checking = 0;

    // summary
    begin
      int crossings = 0;
      int taking = 0;
      int short_pulses = 0;
      int long_pulses = 0;
      int failed = 0;
      int misses = 0;
      int idle_phases = 0;
      for (int phase_index = 0; phase_index < PHASES; phase_index++) begin
        int phase_crossings;
        int phase_taking;
        int phase_clear;
        int phase_mask;
        phase_crossings = 0;
        phase_taking = 0;
        phase_clear = 0;
        phase_mask = 0;
        for (int index = phase_index * FALLS; index < (phase_index + 1) * FALLS; index++) begin
          phase_crossings += crossing[index];
          phase_taking += taken_at_reset[index];
          phase_clear += clear_moved[index];
          phase_mask += mask_moved[index];
          if (clear_moved[index] || mask_moved[index]) failed++;
          misses += missed[index];
          if (low_time[index] < 3 * FAB_PERIOD) short_pulses++;
          if (low_time[index] > 6 * FAB_PERIOD) long_pulses++;
        end
        crossings += phase_crossings;
        taking += phase_taking;
        if (phase_taking == 0) idle_phases++;
        $display("phase %0.4f ns: %0d sequences, %0d with a request crossing at the reset (%0d during slot control's take), error_clear moved between clk edges in %0d, the mask moved under slot control in %0d",
          phase_of[phase_index], FALLS, phase_crossings, phase_taking, phase_clear, phase_mask);
      end
      $display("%0d sequences, fab_rst_n falling 0 to %0.1f ns after the second write, %0d pulses under 3 fab_clk cycles, %0d over 6",
        SEQUENCES, FALL_STEP * (FALLS - 1), short_pulses, long_pulses);
      $display("%0d sequences had a request crossing when the fabric reset took effect, %0d of them during slot control's take",
        crossings, taking);
      $display("%0d sequences failed, %0d did not run as intended", failed, misses);
      if (failures > REPORTED) $display("%0d more failure lines not shown", failures - REPORTED);

      // Every phase must bring a reset to slot control's take, or it tested nothing.
      if (failures > 0) begin
        $display("clear-crossing check: FAIL (%0d)", failures);
      end else if (idle_phases > 0) begin
        $display("clear-crossing check: FAIL (%0d phases without a reset during a take)", idle_phases);
      end else begin
        $display("clear-crossing check: PASS");
      end
    end
    $finish;
  end

  initial begin
    #200000.0;
    $display("clear-crossing check: FAIL (watchdog)");
    $finish;
  end

endmodule
