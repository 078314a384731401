`timescale 1ns/1ps

// Self-checking testbench of rdu_top
module rdu_tb;
  import rdu_model_pkg::*;
  import rdu_tb_pkg::*;

  // interface timing
  localparam int LATENCY = 13;
  localparam int ACCEPT_FALL_CYCLES = 4;
  localparam int ACCEPT_RISE_CYCLES = 16;
  localparam int RESOLVE_CYCLES = 3;
  localparam int SET_CYCLES = 12;
  localparam int CHECK_LAG = 4;
  localparam int HELD_BEATS = 16;
  localparam int STALL_LIMIT = 6;
  localparam int HREADY_RELEASE_CYCLES = 6;
  localparam real FAB_PERIOD = 2.0;
  // The fabric registers take their reset values at the third fab_clk edge
  // after fab_rst_n falls, or the fourth when the fall meets an edge.
  localparam real RESET_LAG = 4 * FAB_PERIOD;
  localparam real LATER = 1.0e9;

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CTRL = 8'h04;
  localparam bit [7:0] ADDR_ERROR = 8'h08;
  localparam bit [7:0] ADDR_STATUS = 8'h0C;
  localparam bit [7:0] ADDR_LINES = 8'h10;
  localparam bit [7:0] ADDR_DROPS = 8'h14;
  localparam bit [31:0] ID_VALUE = 32'h5244_5500 | 32'(rdu_pkg::SLOTS);

  localparam int ENTRY_CYCLE = 0;
  localparam int ENTRY_COMPUTE_RESET = 1;
  localparam int ENTRY_FABRIC_RESET = 2;

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.943;
  realtime clk_period = 0.943;
  realtime fab_phase = 0.3;
  realtime watchdog_ns = 80000.0;
  bit failed = 0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fab_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

  logic seq_valid = 1'b0;
  logic [1:0] seq_slot = '0;
  logic [1:0] seq_op = '0;
  logic [15:0] seq_ref = '0;
  logic seq_mask_valid = 1'b0;
  logic [1:0] seq_mask_slot = '0;
  logic seq_mask_col = 1'b0;
  logic [31:0] seq_mask = '0;
  logic seq_accept;
  logic [3:0] seq_ready;
  logic seq_error;

  logic flag_valid;
  logic [1:0] flag_slot;
  logic [1023:0] flag_adv;

  logic plane_tvalid = 1'b0;
  logic plane_tready;
  logic [63:0] plane_tdata = '0;
  logic plane_tlast = 1'b0;
  logic [1:0] plane_tdest = '0;

  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // HREADY from the slave that owns the data phase
  bit data_ours = 0;
  bit other_ready = 1;
  assign ahb_hready = data_ours ? ahb_hreadyout : other_ready;

  rdu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .seq_valid(seq_valid),
    .seq_slot(seq_slot),
    .seq_op(seq_op),
    .seq_ref(seq_ref),
    .seq_mask_valid(seq_mask_valid),
    .seq_mask_slot(seq_mask_slot),
    .seq_mask_col(seq_mask_col),
    .seq_mask(seq_mask),
    .seq_accept(seq_accept),
    .seq_ready(seq_ready),
    .seq_error(seq_error),
    .flag_valid(flag_valid),
    .flag_slot(flag_slot),
    .flag_adv(flag_adv),
    .plane_tvalid(plane_tvalid),
    .plane_tready(plane_tready),
    .plane_tdata(plane_tdata),
    .plane_tlast(plane_tlast),
    .plane_tdest(plane_tdest),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // model and expectation windows
  rdu_model model;
  timed_value ready_value [MAX_SLOTS];
  timed_value full_value [MAX_SLOTS];
  timed_value current_value [MAX_SLOTS];
  timed_value started_value [MAX_SLOTS];
  timed_value lines_value;
  timed_value drops_value;
  timed_value ctrl_value;
  sticky_bit error_bit [4];
  sticky_bit dropped_bit;

  realtime set_late;
  realtime ready_rise_late;
  realtime synced_lag;

  // clock edges and resets
  realtime clk_edge [$];
  realtime fab_edge_time = 0.0;
  int fab_cycle = 0;

  int rst_fall_cycle = 0;
  int rst_rise_cycle = 0;
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;
  realtime fab_fall_time = 0.0;
  realtime fab_rise_time = 0.0;

  always @(posedge clk) clk_edge.push_back($realtime);

  always @(posedge fab_clk) begin
    fab_edge_time = $realtime;
    fab_cycle++;
  end

  function automatic int current_cycle();
    return clk_edge.size() == 0 ? 0 : clk_edge.size() - 1;
  endfunction

  function automatic void fail(string message);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL %s (test %s, %0.3f ns, cycle %0d)", message, test_name, $realtime, current_cycle());
    $finish;
  endfunction

  // sequencer
  typedef struct {
    int kind;
    int cycle;
    realtime stamp;
    bit command;
    int slot;
    int op;
    bit [15:0] reference;
    bit mask;
    int mask_slot;
    bit mask_col;
    bit [31:0] mask_value;
  } entry_t;

  typedef struct packed {
    bit accept;
    bit [3:0] ready;
    bit error;
  } observed_t;

  seq_item seq_items [$];
  entry_t pipeline [$];
  observed_t observed [$];
  rdu_result expected [int];
  realtime take_time [MAX_SLOTS];
  int line_start_cycle [MAX_SLOTS];

  bit checking = 0;
  int check_start_cycle = 0;
  bit accept_low_seen = 0;
  bit accept_up = 0;
  bit hold_known = 0;
  bit [1023:0] last_adv = '0;
  bit [1:0] last_slot = '0;

  int first_command_cycle = -1;
  int first_flag_cycle = -1;
  int tagged_first = -1;
  int tagged_last = -1;
  int updates_at [int];
  int commands_taken = 0;
  int flag_sets = 0;

  // cycles where ERROR.COMMAND must stay set
  int error_high_from = 0;
  int error_high_to = -1;
  string error_high_cause = "a set came every cycle";

  // plane stream source
  stream_packet stream_queue [$];
  stream_packet sending = null;
  int beat_index = 0;
  bit beat_shown = 0;
  bit ready_shown = 0;
  bit [63:0] shown_data = '0;
  bit shown_last = 0;
  bit [1:0] shown_dest = '0;
  int stall_count = 0;
  realtime packet_first_time = 0.0;
  int packet_first_slot = 0;
  bit packet_marked_bad = 0;
  int drops_entry = 0;
  int dropped_entry = 0;
  realtime stream_off_time = 0.0;
  realtime stream_on_time = 0.0;
  int packets_done = 0;
  int packets_dropped = 0;

  // AHB-Lite master
  ahb_transfer ahb_queue [$];
  ahb_transfer address_phase = null;
  ahb_transfer data_phase = null;
  ahb_transfer reads_to_check [$];
  int data_cycles = 0;
  int other_waits = 0;
  bit slave_released = 0;

  // background traffic for the reset runs
  bit traffic_on = 0;
  int traffic_slots [$];

  // compute side

  always @(negedge clk) compute_tick();

  function automatic void compute_tick();
    int j = current_cycle();
    observed_t seen;
    if (clk_edge.size() == 0) return;

    seen.accept = seq_accept;
    seen.ready = seq_ready;
    seen.error = seq_error;
    observed.push_back(seen);
    if (observed.size() != j + 1) fail("bench lost track of clk cycles");

    check_accept(j, seen.accept);
    drive_sequencer(j, seen.accept);
    process_pipeline(j);
    check_flags(j);
    if (j >= CHECK_LAG) check_delayed(j - CHECK_LAG);
    check_reads(j);
    if (j % 64 == 0) forget_history();
  endfunction

  function automatic void check_accept(int j, bit accept);
    if (!rst_n) begin
      if (accept && j > rst_fall_cycle + ACCEPT_FALL_CYCLES) begin
        fail($sformatf("seq_accept high %0d cycles after rst_n fell", j - rst_fall_cycle));
      end
      if (!accept) accept_low_seen = 1;
      return;
    end

    if (!accept) begin
      if (accept_up) fail("seq_accept fell while rst_n was high");
      accept_low_seen = 1;
    end
    else if (accept_low_seen && !accept_up) begin
      accept_up = 1;
      if (!checking) begin
        checking = 1;
        check_start_cycle = j;
      end
    end

    if (j > rst_rise_cycle + ACCEPT_RISE_CYCLES && !accept_up) begin
      if (!accept_low_seen) fail("seq_accept did not fall for a reset pulse on rst_n");
      else fail($sformatf("seq_accept still low %0d cycles after rst_n rose", j - rst_rise_cycle));
    end
  endfunction

  function automatic void drive_sequencer(int j, bit accept);
    seq_item item;
    entry_t entry;
    bit present = rst_n && j > rst_fall_cycle + ACCEPT_FALL_CYCLES && seq_items.size() > 0;

    // noise on unqualified fields
    seq_valid = 0;
    seq_slot = 2'($urandom);
    seq_op = 2'($urandom);
    seq_ref = 16'($urandom);
    seq_mask_valid = 0;
    seq_mask_slot = 2'($urandom);
    seq_mask_col = 1'($urandom);
    seq_mask = $urandom;
    if (!present) return;

    item = seq_items[0];
    if (!item.command && !item.mask) begin
      void'(seq_items.pop_front());
      return;
    end

    if (item.command) begin
      seq_valid = 1;
      seq_slot = 2'(item.slot);
      seq_op = 2'(item.op);
      seq_ref = item.reference;
    end
    if (item.mask) begin
      seq_mask_valid = 1;
      seq_mask_slot = 2'(item.mask_slot);
      seq_mask_col = item.mask_col;
      seq_mask = item.mask_value;
    end

    if (!accept) begin
      if (!item.hold) void'(seq_items.pop_front());
      return;
    end

    void'(seq_items.pop_front());
    entry.kind = ENTRY_CYCLE;
    entry.cycle = j;
    entry.stamp = clk_edge[j];
    entry.command = item.command;
    entry.slot = item.slot;
    entry.op = item.op;
    entry.reference = item.reference;
    entry.mask = item.mask;
    entry.mask_slot = item.mask_slot;
    entry.mask_col = item.mask_col;
    entry.mask_value = item.mask_value;
    pipeline.push_back(entry);

    if (item.command) begin
      commands_taken++;
      if (item.op == OP_LINE_START && item.slot < MAX_SLOTS) line_start_cycle[item.slot] = j;
      if (first_command_cycle < 0) first_command_cycle = j;
      if (item.tag != 0) begin
        if (tagged_first < 0) tagged_first = j;
        tagged_last = j;
      end
    end
  endfunction

  // A command reaches the model three cycles late, once seq_ready has shown whether
  // a line start took its packet.
  function automatic void process_pipeline(int j);
    while (pipeline.size() > 0 && pipeline[0].cycle + RESOLVE_CYCLES <= j) begin
      entry_t entry = pipeline.pop_front();
      case (entry.kind)
        ENTRY_CYCLE: apply_entry(entry);
        ENTRY_COMPUTE_RESET: apply_compute_reset(entry);
        default: apply_fabric_reset(entry);
      endcase
    end
  endfunction

  function automatic void apply_entry(entry_t entry);
    int k = entry.cycle;
    realtime taken_at = clk_edge[k + 1];
    rdu_result result;
    bit take = 0;
    bit was_started;

    if (entry.mask) model.write_mask(entry.mask_slot, entry.mask_col, entry.mask_value);
    if (!entry.command) return;

    // A line start presented just as seq_ready rises may or may not take the packet.
    if (entry.op == OP_LINE_START && entry.slot < MAX_SLOTS) begin
      bit ready_0 = observed[k].ready[entry.slot];
      bit ready_1 = observed[k + 1].ready[entry.slot];
      bit ready_2 = observed[k + 2].ready[entry.slot];
      bit ready_3 = observed[k + 3].ready[entry.slot];
      take = ready_0 || ((ready_1 || ready_2) && !ready_3);
    end

    was_started = entry.slot < MAX_SLOTS ? model.started[entry.slot] : 0;
    result = model.command(entry.slot, entry.op, entry.reference, take);
    if (result.gives_flags) expected[k + LATENCY] = result;

    for (int b = 0; b < 4; b++) begin
      if (result.errors[b]) void'(error_bit[b].set(taken_at, taken_at + set_late));
    end

    if (result.took_buffer) begin
      int s = entry.slot;
      take_time[s] = taken_at;
      void'(lines_value.change(taken_at, taken_at + 4 * clk_period, model.lines));
      void'(ready_value[s].change(clk_edge[k + 2], clk_edge[k + 3], 0));
      void'(full_value[s].change(taken_at, taken_at + 4 * clk_period + 4 * FAB_PERIOD, 0));
      void'(current_value[s].change(taken_at, taken_at + 4 * clk_period, model.current[s]));
    end
    if (result.gives_flags && !was_started) begin
      void'(started_value[entry.slot].change(taken_at, taken_at + 4 * clk_period, 1));
    end
  endfunction

  function automatic void apply_compute_reset(entry_t entry);
    realtime at = entry.stamp;
    realtime settled_at = at + 5 * clk_period;
    int keys [$];

    model.reset_compute();
    foreach (expected[c]) begin
      if (c > entry.cycle) keys.push_back(c);
    end
    foreach (keys[k]) expected.delete(keys[k]);

    void'(lines_value.change(at, settled_at, 0));
    for (int s = 0; s < MAX_SLOTS; s++) begin
      void'(ready_value[s].change(at, settled_at, 0));
      void'(current_value[s].change(at, settled_at, 0));
      void'(started_value[s].change(at, settled_at, 0));
      void'(full_value[s].change(at, at + 4 * FAB_PERIOD + clk_period, 0));
    end
    for (int b = 0; b < 4; b++) error_bit[b].reset(settled_at);
  endfunction

  function automatic void apply_fabric_reset(entry_t entry);
    realtime at = entry.stamp;
    model.lose_waiting();
    for (int s = 0; s < MAX_SLOTS; s++) begin
      void'(ready_value[s].change(at, at + 10 * FAB_PERIOD + 8 * clk_period, 0));
      void'(full_value[s].change(at, at + FAB_PERIOD, 0));
    end
  endfunction

  function automatic string flag_difference(bit [1023:0] seen, bit [1023:0] want);
    string text = "";
    int count = 0;
    for (int k = 0; k < 1024; k++) begin
      if (seen[k] != want[k]) begin
        if (count < 8) text = {text, $sformatf(" (%0d,%0d)=%0d", k % 32, k / 32, seen[k])};
        count++;
      end
    end
    return $sformatf("%0d flags differ, element (row,column)=seen:%s", count, text);
  endfunction

  function automatic void check_flags(int j);
    bit valid = flag_valid;
    bit [1:0] slot = flag_slot;
    bit [1023:0] adv = flag_adv;

    if (valid && first_flag_cycle < 0 && first_command_cycle >= 0) first_flag_cycle = j;
    if (!checking) return;

    // Flags already on their way out may or may not leave once rst_n falls.
    if (j > rst_fall_cycle && j <= rst_fall_cycle + ACCEPT_FALL_CYCLES) begin
      if (expected.exists(j)) expected.delete(j);
      hold_known = 0;
      return;
    end

    if (expected.exists(j)) begin
      rdu_result want = expected[j];
      expected.delete(j);
      if (!valid) fail($sformatf("flag_valid low in cycle %0d, flags of a slot %0d command were due", j, want.slot));
      if (slot != want.slot) fail($sformatf("flag_slot %0d in cycle %0d, expected %0d", slot, j, want.slot));
      if (adv != want.flags) fail($sformatf("flag_adv of slot %0d in cycle %0d: %s", want.slot, j, flag_difference(adv, want.flags)));
      updates_at[j] = want.updates;
      flag_sets++;
      last_adv = adv;
      last_slot = slot;
      hold_known = 1;
      return;
    end

    if (valid) fail($sformatf("flag_valid high in cycle %0d with no command due", j));
    if (!rst_n || !accept_up) begin
      hold_known = 0;
      return;
    end
    if (hold_known && (adv != last_adv || slot != last_slot)) begin
      fail($sformatf("flag_adv or flag_slot changed in cycle %0d while flag_valid was low", j));
    end
    last_adv = adv;
    last_slot = slot;
    hold_known = 1;
  endfunction

  function automatic bit error_output_possible(bit value, realtime from, realtime upto);
    realtime instants [$];
    if (value) begin
      for (int b = 0; b < 4; b++) begin
        if (error_bit[b].possible(1, from, upto)) return 1;
      end
      return 0;
    end
    for (int b = 0; b < 4; b++) error_bit[b].edges(from, upto, instants);
    foreach (instants[k]) begin
      bit all_clear = 1;
      for (int b = 0; b < 4; b++) begin
        if (!error_bit[b].could_be(0, instants[k])) all_clear = 0;
      end
      if (all_clear) return 1;
    end
    return 0;
  endfunction

  // outputs checked behind the model
  function automatic void check_delayed(int m);
    realtime at;
    if (!checking || m < check_start_cycle) return;
    at = clk_edge[m] + 0.001;

    for (int s = 0; s < MAX_SLOTS; s++) begin
      bit value = observed[m].ready[s];
      if (!ready_value[s].possible(value, at, at)) begin
        fail($sformatf("seq_ready[%0d] = %0d in cycle %0d, model has %0d", s, value, m, ready_value[s].settled()));
      end
    end

    if (!error_output_possible(observed[m].error, at - 2 * clk_period, at)) begin
      fail($sformatf("seq_error = %0d in cycle %0d, model ERROR = 0x%0h", observed[m].error, m, model.error));
    end
    if (m >= error_high_from && m <= error_high_to && !observed[m].error) begin
      fail($sformatf("seq_error low in cycle %0d while %s", m, error_high_cause));
    end
  endfunction

  function automatic void forget_history();
    realtime horizon = $realtime - 200.0;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      ready_value[s].forget(horizon);
      full_value[s].forget(horizon);
      current_value[s].forget(horizon);
      started_value[s].forget(horizon);
    end
    lines_value.forget(horizon);
    drops_value.forget(horizon);
    ctrl_value.forget(horizon);
    for (int b = 0; b < 4; b++) error_bit[b].forget(horizon);
    dropped_bit.forget(horizon);
  endfunction

  // register reads

  function automatic bit ready_seen_between(int slot, bit value, realtime from, realtime upto);
    for (int m = observed.size() - 1; m >= 0; m--) begin
      if (clk_edge[m] + clk_period < from) break;
      if (clk_edge[m] <= upto && observed[m].ready[slot] == value) return 1;
    end
    return 0;
  endfunction

  function automatic void check_reads(int j);
    while (reads_to_check.size() > 0 && j >= RESOLVE_CYCLES && clk_edge[j - RESOLVE_CYCLES] > reads_to_check[0].end_time) begin
      check_read(reads_to_check.pop_front());
    end
  endfunction

  function automatic void check_read(ahb_transfer read);
    bit [31:0] v = read.rdata;
    realtime upto = read.end_time;
    realtime synced_from = read.address_time - synced_lag;
    realtime fabric_from = read.address_time - FAB_PERIOD;
    string where = $sformatf("read of 0x%02h ending at %0.3f ns returned 0x%08h", read.address, upto, v);
    string settled = $sformatf("model STATUS 0x%08h", model.status_register());

    case (read.address)
      ADDR_ID: begin
        if (v != ID_VALUE) fail($sformatf("%s, ID is 0x%08h", where, ID_VALUE));
      end
      ADDR_CTRL: begin
        if (v[31:1] != 0 || !ctrl_value.possible(v[0], read.address_time + 0.001, upto)) begin
          fail($sformatf("%s, CTRL is 0x%08h", where, ctrl_value.settled()));
        end
      end
      ADDR_ERROR: begin
        if (v[31:9] != 0 || v[7:4] != 0) fail($sformatf("%s, unused ERROR bits set", where));
        for (int b = 0; b < 4; b++) begin
          if (!error_bit[b].possible(v[b], synced_from, upto)) fail($sformatf("%s, ERROR bit %0d model 0x%0h", where, b, model.error_register()));
        end
        if (!dropped_bit.possible(v[ERROR_DROPPED], read.address_time + 0.001, upto)) fail($sformatf("%s, ERROR.DROPPED model %0d", where, model.dropped));
        if (error_high_to > 0 && error_high_from <= current_cycle() && read.address_time >= clk_edge[error_high_from]
            && (current_cycle() < error_high_to || upto <= clk_edge[error_high_to]) && !v[ERROR_COMMAND]) begin
          fail($sformatf("%s, ERROR.COMMAND low while %s", where, error_high_cause));
        end
      end
      ADDR_STATUS: begin
        if (v[31:16] != 0) fail($sformatf("%s, unused STATUS bits set", where));
        for (int s = 0; s < MAX_SLOTS; s++) begin
          if (!current_value[s].possible(v[s], synced_from, upto)) fail($sformatf("%s, STATUS.CURRENT[%0d], %s", where, s, settled));
          if (!ready_seen_between(s, v[4 + s], synced_from, upto)) fail($sformatf("%s, STATUS.READY[%0d] differs from seq_ready", where, s));
          if (!full_value[s].possible(v[8 + s], fabric_from, upto)) fail($sformatf("%s, STATUS.FULL[%0d], %s", where, s, settled));
          if (!started_value[s].possible(v[12 + s], synced_from, upto)) fail($sformatf("%s, STATUS.STARTED[%0d], %s", where, s, settled));
        end
      end
      ADDR_LINES: begin
        if (v[31:16] != 0 || !lines_value.possible(v[15:0], synced_from, upto)) begin
          fail($sformatf("%s, LINES model %0d", where, model.lines));
        end
      end
      ADDR_DROPS: begin
        if (v[31:16] != 0 || !drops_value.possible(v[15:0], fabric_from, upto)) begin
          fail($sformatf("%s, DROPS model %0d", where, model.drops));
        end
      end
      default: fail($sformatf("%s, expected an ERROR response", where));
    endcase
  endfunction

  // fabric side

  always @(negedge fab_clk) fabric_tick();

  function automatic void fabric_tick();
    stream_tick();
    ahb_tick();
  endfunction

  function automatic bit stall_allowed();
    realtime now = $realtime;
    int slot = sending != null ? sending.slot : 0;
    if (!fab_rst_n || now < fab_rise_time + 14 * FAB_PERIOD + 20 * clk_period) return 1;
    if (!rst_n || now < rst_rise_time + 10 * FAB_PERIOD + 24 * clk_period) return 1;
    if (model.waiting[slot] != null) return 1;
    if (now < take_time[slot] + 10 * FAB_PERIOD + 12 * clk_period) return 1;
    if (!model.stream_enable || now < stream_on_time + 3 * FAB_PERIOD) return 1;
    return 0;
  endfunction

  // A bad packet may be counted as soon as the fault shows, before its last beat.
  function automatic void mark_bad(realtime from, bit counted = 0);
    packet_marked_bad = 1;
    drops_entry = drops_value.change(from, LATER, 32'(model.drops + (counted ? 16'd0 : 16'd1)));
    dropped_entry = dropped_bit.set(from, LATER);
  endfunction

  function automatic void take_beat(realtime taken_at);
    int code;
    bit first = !model.packet_in_progress();

    if (first) begin
      packet_first_time = taken_at;
      packet_first_slot = shown_dest;
      packet_marked_bad = 0;
      if (sending.kind != PACKET_GOOD || sending.slot >= rdu_pkg::SLOTS) mark_bad(taken_at);
    end
    code = model.stream_beat(shown_data, shown_last, shown_dest);

    // packet starting just after rst_n falls
    if (first && !shown_last && rst_fall_time > 0.0 && taken_at > rst_fall_time && taken_at <= rst_fall_time + 3 * FAB_PERIOD) begin
      if (!packet_marked_bad) mark_bad(taken_at);
      model.poison_packet();
    end
    beat_index++;

    // held packets
    if (beat_index > HELD_BEATS && beat_index <= PACKET_BEATS && !model.poisoned && !shown_last) begin
      if (model.waiting[packet_first_slot] != null) begin
        fail($sformatf("plane stream took beat %0d of a slot %0d packet while the slot's last packet was waiting", beat_index - 1, packet_first_slot));
      end
      if (!model.stream_enable && packet_first_time > stream_off_time + 2 * FAB_PERIOD) begin
        fail($sformatf("plane stream took beat %0d of a packet started while STREAM_ENABLE was 0", beat_index - 1));
      end
      if (!rst_n) fail($sformatf("plane stream took beat %0d of a new packet while rst_n was low", beat_index - 1));
    end

    case (code)
      STREAM_DONE: begin
        void'(ready_value[packet_first_slot].change(taken_at, taken_at + ready_rise_late, 1));
        void'(full_value[packet_first_slot].change(taken_at, taken_at + 4 * FAB_PERIOD, 1));
        packets_done++;
      end
      STREAM_DROPPED: begin
        if (!packet_marked_bad) mark_bad(packet_first_time, 1);
        drops_value.set_late(drops_entry, taken_at + 4 * FAB_PERIOD);
        dropped_bit.set_late_of(dropped_entry, taken_at + 4 * FAB_PERIOD);
        packet_marked_bad = 0;
        packets_dropped++;
      end
      STREAM_OVERRUN: fail($sformatf("a second packet for slot %0d completed while the first was waiting", packet_first_slot));
      default: ;
    endcase

    if (shown_last) begin
      sending.finished = 1;
      sending = null;
      beat_index = 0;
    end
  endfunction

  function automatic void stream_tick();
    bit ready_now = plane_tready;
    realtime edge_at = fab_edge_time;

    if (beat_shown && ready_shown) take_beat(edge_at);

    if (!fab_rst_n && fab_fall_time + RESET_LAG < edge_at && ready_now) fail("plane_tready high while fab_rst_n was low");

    // next beat
    if (!fab_rst_n) begin
      beat_shown = 0;
    end
    else if (!(beat_shown && !ready_shown)) begin
      beat_shown = 0;
      if (sending == null && stream_queue.size() > 0) begin
        sending = stream_queue.pop_front();
        beat_index = 0;
      end
      if (sending != null && $urandom_range(99) >= sending.gap_percent) begin
        beat_shown = 1;
        shown_data = sending.data_at(beat_index);
        shown_last = beat_index == sending.beats() - 1;
        shown_dest = sending.slot_at(beat_index);
      end
    end

    plane_tvalid = beat_shown;
    plane_tdata = beat_shown ? shown_data : {$urandom, $urandom};
    plane_tlast = beat_shown ? shown_last : 1'($urandom);
    plane_tdest = beat_shown ? shown_dest : 2'($urandom);
    ready_shown = ready_now;

    if (beat_shown && !ready_now && !stall_allowed()) stall_count++;
    else stall_count = 0;
    if (stall_count > STALL_LIMIT) fail($sformatf("plane_tready low for %0d cycles with nothing to hold slot %0d's packet", stall_count, sending.slot));
  endfunction

  function automatic void check_slave(bit ready_out, bit response);
    realtime edge_at = fab_edge_time;
    if (!fab_rst_n) begin
      if (fab_fall_time + RESET_LAG < edge_at && ready_out) fail("ahb_hreadyout high while fab_rst_n was low");
      return;
    end

    if (!slave_released) begin
      if (ready_out) begin
        slave_released = 1;
      end
      else begin
        if (response) fail("ahb_hresp high while the slave waited out its reset");
        if (edge_at > fab_rise_time + (HREADY_RELEASE_CYCLES + 1) * FAB_PERIOD) fail("ahb_hreadyout still low 6 fab_clk cycles after fab_rst_n rose");
        return;
      end
    end

    if (data_phase != null && data_phase.ours && data_phase.expect_error) begin
      if (data_cycles == 0 && !(ready_out == 0 && response == 1)) begin
        fail($sformatf("first cycle of the ERROR response to 0x%02h: hreadyout %0d hresp %0d", data_phase.address, ready_out, response));
      end
      if (data_cycles == 1 && !(ready_out == 1 && response == 1)) begin
        fail($sformatf("second cycle of the ERROR response to 0x%02h: hreadyout %0d hresp %0d", data_phase.address, ready_out, response));
      end
      if (data_cycles > 1) fail("ERROR response longer than two cycles");
      return;
    end

    if (!ready_out || response) begin
      if (data_phase != null && data_phase.ours) fail($sformatf("transfer to 0x%02h answered hreadyout %0d hresp %0d", data_phase.address, ready_out, response));
      else fail($sformatf("hreadyout %0d hresp %0d with no data phase of this slave", ready_out, response));
    end
  endfunction

  function automatic void apply_write(ahb_transfer write);
    realtime at = write.end_time;
    case (write.address)
      ADDR_CTRL: begin
        model.stream_enable = write.wdata[0];
        void'(ctrl_value.change(at, at, write.wdata[0]));
        if (write.wdata[0]) stream_on_time = at;
        else stream_off_time = at;
      end
      ADDR_ERROR: begin
        for (int b = 0; b < 4; b++) begin
          if (write.wdata[b]) error_bit[b].clear(at, at + 4 * FAB_PERIOD);
        end
        if (write.wdata[ERROR_DROPPED]) dropped_bit.clear(at - 0.001, at + 0.001);
        model.clear_errors(write.wdata);
      end
      default: ;
    endcase
  endfunction

  function automatic void complete_transfer(ahb_transfer transfer, bit response, bit [31:0] read_data, realtime at);
    transfer.done = 1;
    transfer.end_time = at;
    if (!transfer.ours) return;
    transfer.rdata = read_data;
    if (response != transfer.expect_error) fail($sformatf("transfer to 0x%02h ended with hresp %0d", transfer.address, response));
    if (response) return;
    if (transfer.write) apply_write(transfer);
    else reads_to_check.push_back(transfer);
  endfunction

  function automatic void ahb_tick();
    bit ready_out = ahb_hreadyout;
    bit response = ahb_hresp;
    bit [31:0] read_data = ahb_hrdata;
    realtime next_edge = fab_edge_time + FAB_PERIOD;
    bit bus_ready;

    ahb_hwdata = (data_phase != null && data_phase.write) ? data_phase.wdata : $urandom;

    if (data_phase == null) bus_ready = 1;
    else if (data_phase.ours) bus_ready = ready_out;
    else begin
      bus_ready = other_waits == 0;
      if (other_waits > 0) other_waits--;
    end
    data_ours = data_phase != null && data_phase.ours;
    other_ready = bus_ready;

    check_slave(ready_out, response);

    // address phase
    if (address_phase == null && fab_rst_n && ahb_queue.size() > 0) address_phase = ahb_queue.pop_front();
    if (address_phase != null) begin
      ahb_hsel = address_phase.ours;
      ahb_haddr = address_phase.address;
      ahb_htrans = address_phase.trans;
      ahb_hwrite = address_phase.write;
      ahb_hsize = address_phase.size;
    end
    else begin
      ahb_hsel = fab_rst_n ? 1'($urandom) : 1'b0;
      ahb_haddr = 8'($urandom);
      ahb_htrans = {1'b0, fab_rst_n ? 1'($urandom) : 1'b0};
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
    end

    // end of cycle
    if (bus_ready) begin
      if (data_phase != null) complete_transfer(data_phase, response, read_data, next_edge);
      data_phase = null;
      if (address_phase != null && address_phase.trans[1]) begin
        data_phase = address_phase;
        data_phase.address_time = next_edge;
        if (!data_phase.ours) other_waits = data_phase.other_waits;
      end
      else if (address_phase != null) begin
        address_phase.done = 1;
        address_phase.end_time = next_edge;
      end
      address_phase = null;
      data_cycles = 0;
    end
    else begin
      data_cycles++;
    end
  endfunction

  // resets

  task automatic compute_reset_begin();
    entry_t entry;
    @(negedge fab_clk);
    #0.05;
    traffic_on = 0;
    seq_items.delete();
    rst_n = 0;
    rst_fall_time = $realtime;
    rst_fall_cycle = current_cycle();
    accept_low_seen = 0;
    accept_up = 0;
    hold_known = 0;
    entry = '{kind: ENTRY_COMPUTE_RESET, cycle: rst_fall_cycle, stamp: rst_fall_time, default: 0};
    pipeline.push_back(entry);
    if (model.packet_in_progress() && !packet_marked_bad) mark_bad(rst_fall_time);
    model.poison_packet();
  endtask

  task automatic compute_reset_end();
    @(posedge clk);
    #0.1;
    rst_n = 1;
    rst_rise_time = $realtime;
    rst_rise_cycle = current_cycle();
  endtask

  task automatic compute_reset(int cycles);
    compute_reset_begin();
    repeat (cycles) @(posedge clk);
    compute_reset_end();
  endtask

  task automatic short_compute_reset(realtime width);
    compute_reset_begin();
    #(width);
    rst_n = 1;
    rst_rise_time = $realtime;
    rst_rise_cycle = current_cycle();
  endtask

  task automatic fabric_reset_begin();
    entry_t entry;
    while (ahb_queue.size() > 0 || address_phase != null || data_phase != null) @(posedge fab_clk);
    @(negedge fab_clk);
    #0.05;
    fab_rst_n = 0;
    fab_fall_time = $realtime;
    slave_released = 0;

    model.abort_packet();
    model.reset_fabric();
    void'(drops_value.change(fab_fall_time, fab_fall_time + FAB_PERIOD, 0));
    dropped_bit.reset(fab_fall_time + FAB_PERIOD);
    void'(ctrl_value.change(fab_fall_time, fab_fall_time + FAB_PERIOD, 1));
    beat_shown = 0;
    plane_tvalid = 0;
    if (sending != null) beat_index = 0;
    entry = '{kind: ENTRY_FABRIC_RESET, cycle: current_cycle(), stamp: fab_fall_time, default: 0};
    pipeline.push_back(entry);
  endtask

  // release just after a fab_clk edge
  task automatic fabric_reset_end();
    @(posedge fab_clk);
    #0.2;
    fab_rst_n = 1;
    fab_rise_time = $realtime;
  endtask

  task automatic fabric_reset(int cycles);
    fabric_reset_begin();
    repeat (cycles) @(posedge fab_clk);
    fabric_reset_end();
  endtask

  // stimulus helpers

  function automatic seq_item no_item();
    seq_item item = new();
    return item;
  endfunction

  function automatic seq_item command_item(int slot, int op, bit [15:0] reference);
    seq_item item = new();
    return item.with_command(slot, op, reference);
  endfunction

  function automatic seq_item with_mask(seq_item item, int slot, bit column, bit [31:0] mask);
    return item.with_mask(slot, column, mask);
  endfunction

  function automatic rdu_packet random_packet();
    rdu_packet packet = new();
    packet.fill_random();
    return packet;
  endfunction

  function automatic rdu_packet steady_packet();
    rdu_packet packet = new();
    packet.fill_steady();
    return packet;
  endfunction

  function automatic bit [15:0] small_reference();
    return 16'($urandom_range(1024)) - 16'd512;
  endfunction

  task automatic issue(seq_item item);
    seq_items.push_back(item);
  endtask

  task automatic step(int slot);
    issue(command_item(slot, OP_STEP, 16'($urandom)));
  endtask

  task automatic line_start(int slot, bit [15:0] reference);
    issue(command_item(slot, OP_LINE_START, reference));
  endtask

  task automatic zone_advance(int slot, bit [15:0] reference);
    issue(command_item(slot, OP_ZONE_ADVANCE, reference));
  endtask

  task automatic reserved_command(int slot);
    issue(command_item(slot, OP_RESERVED, 16'($urandom)));
  endtask

  task automatic mask_write(int slot, bit column, bit [31:0] mask);
    issue(with_mask(no_item(), slot, column, mask));
  endtask

  task automatic idle(int cycles);
    repeat (cycles) issue(no_item());
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // all flags checked
  task automatic settle();
    while (seq_items.size() > 0) @(posedge clk);
    wait_cycles(LATENCY + RESOLVE_CYCLES + CHECK_LAG + 2);
  endtask

  function automatic bit ready_now(int slot);
    return observed.size() > 0 && observed[observed.size() - 1].ready[slot];
  endfunction

  function automatic bit line_start_queued(int slot);
    foreach (seq_items[k]) begin
      if (seq_items[k].command && seq_items[k].op == OP_LINE_START && seq_items[k].slot == slot) return 1;
    end
    return 0;
  endfunction

  // A line start still on its way may not have dropped seq_ready yet, so wait past it.
  task automatic wait_ready(int slot);
    int waited = 0;
    while (line_start_queued(slot) || current_cycle() < line_start_cycle[slot] + RESOLVE_CYCLES + 1) @(posedge clk);
    while (!ready_now(slot)) begin
      @(posedge clk);
      waited++;
      if (waited > 30000) fail($sformatf("seq_ready[%0d] never rose", slot));
    end
  endtask

  task automatic wait_accept();
    while (!accept_up) @(posedge clk);
  endtask

  function automatic stream_packet send(int slot, rdu_packet content, int kind = PACKET_GOOD, int param = 0, int gap = 0);
    stream_packet packet = new(slot, content, kind, param, gap);
    stream_queue.push_back(packet);
    return packet;
  endfunction

  task automatic wait_beat(stream_packet packet, int beat);
    while (!packet.finished && !(sending == packet && beat_index >= beat)) @(posedge fab_clk);
  endtask

  task automatic wait_finished(stream_packet packet);
    while (!packet.finished) @(posedge fab_clk);
  endtask

  task automatic wait_stream_idle();
    while (stream_queue.size() > 0 || sending != null) @(posedge fab_clk);
  endtask

  function automatic ahb_transfer bus_transfer(bit [7:0] address, bit write, bit [31:0] data,
                                               bit [2:0] size = 3'd2, bit [1:0] trans = 2'd2);
    ahb_transfer transfer = new(1, address, write, data, size, trans);
    ahb_queue.push_back(transfer);
    return transfer;
  endfunction

  function automatic ahb_transfer other_transfer(int waits);
    ahb_transfer transfer = new(0, 8'($urandom), 1'($urandom), $urandom, 3'd2, 2'd2);
    transfer.other_waits = waits;
    ahb_queue.push_back(transfer);
    return transfer;
  endfunction

  task automatic wait_transfer(ahb_transfer transfer);
    while (!transfer.done) @(posedge fab_clk);
  endtask

  task automatic ahb_write(bit [7:0] address, bit [31:0] data);
    wait_transfer(bus_transfer(address, 1, data));
  endtask

  task automatic ahb_read(bit [7:0] address);
    wait_transfer(bus_transfer(address, 0, '0));
  endtask

  task automatic read_all();
    ahb_transfer last;
    void'(bus_transfer(ADDR_ID, 0, '0));
    void'(bus_transfer(ADDR_CTRL, 0, '0));
    void'(bus_transfer(ADDR_ERROR, 0, '0));
    void'(bus_transfer(ADDR_STATUS, 0, '0));
    void'(bus_transfer(ADDR_LINES, 0, '0));
    last = bus_transfer(ADDR_DROPS, 0, '0);
    wait_transfer(last);
  endtask

  task automatic traffic();
    int turn = 0;
    forever begin
      @(posedge clk);
      if (traffic_on && traffic_slots.size() > 0 && seq_items.size() < 2) begin
        int slot = traffic_slots[turn % traffic_slots.size()];
        turn++;
        if ($urandom_range(31) == 0) zone_advance(slot, small_reference());
        else step(slot);
      end
    end
  endtask

  task automatic start_run();
    entry_t entry;
    entry = '{kind: ENTRY_COMPUTE_RESET, cycle: 0, stamp: 0.0, default: 0};
    pipeline.push_back(entry);
    repeat (24) @(posedge clk);
    @(posedge fab_clk);
    #0.2;
    fab_rst_n = 1;
    fab_rise_time = $realtime;
    #0.3;
    rst_n = 1;
    rst_rise_time = $realtime;
    rst_rise_cycle = current_cycle();
    wait_accept();
    repeat (8) @(posedge fab_clk);
  endtask

  task automatic finish_run();
    traffic_on = 0;
    settle();
    wait_stream_idle();
    read_all();
    settle();
    $display("FIGURE cycles %0d", current_cycle());
    $display("commands %0d, flag sets checked %0d, packets %0d good %0d dropped", commands_taken, flag_sets, packets_done, packets_dropped);
    if (seq_items.size() != 0 || expected.size() != 0) fail("commands left unchecked at the end");
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // runs

  // full load
  task automatic test_workload();
    int window_first;
    int window_last;
    longint updates = 0;

    start_run();
    for (int s = 0; s < 4; s++) void'(send(s, steady_packet()));
    for (int s = 0; s < 4; s++) wait_ready(s);
    for (int s = 0; s < 4; s++) line_start(s, small_reference());

    // steady window
    for (int c = 0; c < 1000; c++) begin
      seq_item item = command_item(c % 4, (c / 4) % 80 == 79 ? OP_ZONE_ADVANCE : OP_STEP, small_reference());
      item.tag = 1;
      issue(item);
    end
    settle();

    window_first = tagged_first + LATENCY;
    window_last = tagged_last + LATENCY;
    for (int c = window_first; c <= window_last; c++) begin
      if (updates_at.exists(c)) updates += updates_at[c];
    end
    $display("FIGURE element_updates_per_cycle %0d", updates / (window_last - window_first + 1));
    $display("FIGURE step_latency_cycles %0d", first_flag_cycle - first_command_cycle);
    $display("FIGURE window_start_ns %0d", longint'(clk_edge[tagged_first]));
    $display("FIGURE window_end_ns %0d", longint'(clk_edge[window_last]));
    finish_run();
  endtask

  task automatic test_idle();
    realtime window_start;
    start_run();
    wait_cycles(32);
    window_start = $realtime;
    wait_cycles(800);
    $display("FIGURE window_start_ns %0d", longint'(window_start));
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    finish_run();
  endtask

  // two slots, quarter aperture
  task automatic test_partial();
    bit [31:0] quarter = 32'h00FF_FF00;
    start_run();
    for (int s = 0; s < 2; s++) begin
      mask_write(s, 0, quarter);
      mask_write(s, 1, quarter);
      void'(send(s, steady_packet()));
    end
    for (int s = 0; s < 2; s++) wait_ready(s);
    for (int s = 0; s < 2; s++) line_start(s, small_reference());

    for (int c = 0; c < 1000; c++) begin
      seq_item item = c % 4 < 2 ? command_item(c % 4, (c / 4) % 80 == 79 ? OP_ZONE_ADVANCE : OP_STEP, small_reference()) : no_item();
      item.tag = 1;
      issue(item);
    end
    settle();
    $display("FIGURE window_start_ns %0d", longint'(clk_edge[tagged_first]));
    $display("FIGURE window_end_ns %0d", longint'(clk_edge[tagged_last + LATENCY]));
    finish_run();
  endtask

  // commands, masks and errors
  task automatic test_commands();
    rdu_packet special = new();
    rdu_packet corner_rows = random_packet();
    int corner [4] = '{14, 15, 30, 31};

    start_run();

    // commands before any line start
    reserved_command(2);
    step(0);
    zone_advance(1, 16'h1234);
    issue(with_mask(command_item(3, OP_LINE_START, 16'h0040), 3, 0, 32'hC000_C000));
    settle();
    ahb_read(ADDR_ERROR);
    ahb_write(ADDR_ERROR, 32'h0000_000F);
    repeat (10) @(posedge fab_clk);
    ahb_read(ADDR_ERROR);

    // wrapping row term for slot 2, then one overflowing row in each zone of each half
    special.row_term[1][5] = 16'd24576;
    special.col_term[1][7] = 16'hC000;
    for (int z = 2; z <= 15; z++) begin
      special.row_term[z][z - 2] = 16'h7F00;
      special.row_term[z][z + 14] = 16'h7F00;
    end
    foreach (corner[k]) begin
      for (int z = 0; z <= 15; z++) corner_rows.row_term[z][corner[k]] = 16'($urandom_range(16'h3FFF));
      corner_rows.row_term[k + 2][corner[k]] = 16'h7F00;
    end
    void'(send(0, random_packet()));
    void'(send(1, random_packet()));
    void'(send(2, special));
    void'(send(3, corner_rows));

    // step after line start, fifteen zone advances
    wait_ready(0);
    line_start(0, 16'($urandom));
    step(0);
    step(0);
    for (int z = 0; z < 15; z++) begin
      zone_advance(0, 16'($urandom));
      step(0);
    end

    // mask write with line start, back-to-back commands
    wait_ready(1);
    issue(with_mask(command_item(1, OP_LINE_START, 16'($urandom)), 1, 0, 32'h0000_FFFF));
    step(1);
    zone_advance(1, 16'($urandom));
    step(1);
    zone_advance(1, 16'($urandom));
    zone_advance(1, 16'($urandom));
    step(1);

    // mask writes within a line
    mask_write(1, 1, 32'hFF00_FF00);
    issue(with_mask(command_item(1, OP_STEP, 16'h0), 1, 0, 32'h1234_5678));
    mask_write(1, 0, 32'hFFFF_FFFF);
    issue(with_mask(command_item(1, OP_ZONE_ADVANCE, 16'($urandom)), 1, 1, 32'hFFFF_FFFF));
    for (int c = 0; c < 40; c++) begin
      int slot = $urandom_range(1);
      if ($urandom_range(3) == 0) zone_advance(slot, 16'($urandom));
      else step(slot);
    end
    settle();

    // isolated steps after long idle gaps
    idle(300);
    step(1);
    idle(40);
    step(0);
    idle(40);
    zone_advance(1, small_reference());
    idle(60);
    reserved_command(0);
    idle(20);
    step(0);
    settle();

    // aperture grows without a ready buffer
    issue(with_mask(command_item(1, OP_LINE_START, small_reference()), 0, 1, 32'h0F0F_0F0F));
    repeat (5) step(1);
    settle();

    wait_ready(2);
    line_start(2, 16'd16384);
    step(2);
    settle();
    ahb_read(ADDR_ERROR);
    ahb_write(ADDR_ERROR, 32'h0000_000F);
    repeat (10) @(posedge fab_clk);

    // overflow in a masked row
    mask_write(2, 0, ~(32'd1 << 5));
    line_start(2, 16'd16384);
    step(2);
    step(2);
    settle();
    ahb_read(ADDR_ERROR);

    // each row's overflow alone
    for (int half = 0; half < 2; half++) begin
      mask_write(2, 0, half == 0 ? 32'h0000_FFFF : 32'hFFFF_0000);
      line_start(2, 16'h0200);
      settle();
      ahb_write(ADDR_ERROR, 32'h0000_000F);
      repeat (10) @(posedge fab_clk);
      for (int z = 2; z <= 15; z++) begin
        zone_advance(2, 16'h0200);
        wait_cycles(14);
        ahb_write(ADDR_ERROR, 32'h0000_0008);
        repeat (6) @(posedge fab_clk);
      end
    end

    // shadow masks written earlier; rows 14, 15, 30 and 31 overflow alone
    wait_ready(3);
    line_start(3, 16'h0200);
    settle();
    ahb_write(ADDR_ERROR, 32'h0000_000F);
    repeat (10) @(posedge fab_clk);
    for (int z = 2; z <= 5; z++) begin
      zone_advance(3, 16'h0200);
      wait_cycles(14);
      ahb_write(ADDR_ERROR, 32'h0000_0008);
      repeat (6) @(posedge fab_clk);
    end
    repeat (3) step(3);
    line_start(0, small_reference());
    repeat (3) step(0);
    finish_run();
  endtask

  // plane stream
  task automatic test_stream();
    stream_packet packet;
    stream_packet held;

    start_run();

    // bad packets
    void'(send(1, random_packet(), PACKET_EARLY_LAST, 20, 10));
    void'(send(1, random_packet(), PACKET_LATE_LAST, 3, 10));
    void'(send(2, random_packet(), PACKET_SLOT_CHANGE, 60, 10));
    void'(send(3, random_packet(), PACKET_EARLY_LAST, 0));
    wait_stream_idle();
    repeat (10) @(posedge fab_clk);
    read_all();
    ahb_write(ADDR_ERROR, 32'h0000_0100);
    ahb_read(ADDR_ERROR);

    // back-to-back packets for slot 0 hold the packets of the other slots behind them
    void'(send(0, random_packet()));
    void'(send(0, random_packet()));
    void'(send(1, random_packet()));
    void'(send(2, random_packet()));
    packet = send(3, random_packet());
    wait_ready(0);
    wait_cycles(100);
    line_start(0, small_reference());
    for (int z = 0; z < 14; z++) begin
      repeat (30) step(0);
      zone_advance(0, small_reference());
    end

    // four slots with line starts
    wait_ready(1);
    line_start(1, small_reference());
    for (int c = 0; c < 12; c++) step(c % 2);
    wait_ready(2);
    line_start(2, small_reference());
    for (int c = 0; c < 12; c++) step(c % 3);

    // STREAM_ENABLE low while slot 3's packet is in progress, and line starts as it ends
    wait_beat(packet, 100);
    ahb_write(ADDR_CTRL, 32'h0);
    wait_beat(packet, 248);
    while (!ready_now(3)) begin
      line_start(3, small_reference());
      @(posedge clk);
    end
    line_start(3, small_reference());
    repeat (8) step(3);
    repeat (10) @(posedge fab_clk);
    held = send(2, random_packet(), PACKET_EARLY_LAST, 40);
    wait_cycles(200);
    if (held.finished) fail("a packet went through while STREAM_ENABLE was 0");
    read_all();
    ahb_write(ADDR_CTRL, 32'h1);
    wait_finished(held);
    wait_ready(0);
    line_start(0, small_reference());
    repeat (6) step(0);
    finish_run();
  endtask

  // AHB-Lite registers
  task automatic test_ahb();
    bit [7:0] unmapped [8] = '{8'h18, 8'h1C, 8'h20, 8'h3C, 8'h40, 8'h80, 8'hC4, 8'hFC};
    bit [7:0] misaligned [8] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h09, 8'h0B, 8'h16};
    ahb_transfer transfer;
    bit reading = 0;

    start_run();
    void'(send(2, random_packet()));
    read_all();

    // CTRL keeps bit 0 only
    ahb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    ahb_read(ADDR_CTRL);
    ahb_write(ADDR_CTRL, 32'hA5A5_A5A5);
    ahb_read(ADDR_CTRL);
    void'(bus_transfer(ADDR_CTRL, 1, 32'h0));
    void'(bus_transfer(ADDR_CTRL, 0, '0));
    void'(bus_transfer(ADDR_CTRL, 1, 32'h1));
    wait_transfer(bus_transfer(ADDR_CTRL, 0, '0));

    // read-only registers ignore writes
    void'(bus_transfer(ADDR_ID, 1, $urandom));
    void'(bus_transfer(ADDR_STATUS, 1, $urandom));
    void'(bus_transfer(ADDR_LINES, 1, $urandom));
    void'(bus_transfer(ADDR_DROPS, 1, $urandom));
    read_all();

    // ERROR responses change nothing
    foreach (unmapped[k]) begin
      void'(bus_transfer(unmapped[k], 1, 32'h0));
      void'(bus_transfer(unmapped[k], 0, '0));
    end
    foreach (misaligned[k]) begin
      void'(bus_transfer(misaligned[k], 1, 32'h0));
      void'(bus_transfer(misaligned[k], 0, '0));
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      void'(bus_transfer(ADDR_CTRL, 1, 32'h0, 3'(size)));
      void'(bus_transfer(ADDR_ERROR, 0, '0, 3'(size)));
    end
    wait_transfer(bus_transfer(ADDR_CTRL, 0, '0));

    // idle and busy transfers
    void'(bus_transfer(ADDR_CTRL, 1, 32'h0, 3'd2, 2'd0));
    void'(bus_transfer(ADDR_CTRL, 1, 32'h0, 3'd2, 2'd1));
    void'(bus_transfer(ADDR_CTRL, 0, '0, 3'd2, 2'd3));

    // other slaves with wait states
    for (int k = 0; k < 12; k++) begin
      void'(other_transfer($urandom_range(4)));
      void'(bus_transfer(8'(4 * $urandom_range(5)), 0, '0, 3'd2, 2'($urandom_range(3, 2))));
      void'(other_transfer($urandom_range(3)));
      void'(bus_transfer(ADDR_CTRL, 1, 32'h1));
    end
    wait_transfer(bus_transfer(ADDR_CTRL, 0, '0));

    // each error bit set and cleared
    reserved_command(0);
    line_start(1, 16'h0);
    wait_ready(2);
    line_start(2, 16'h7FFF);
    for (int z = 0; z < 15; z++) zone_advance(2, 16'h7FFF);
    settle();
    read_all();
    for (int b = 0; b < 4; b++) begin
      void'(bus_transfer(ADDR_ERROR, 1, 32'd1 << b));
      for (int k = 0; k < 6; k++) void'(bus_transfer(ADDR_ERROR, 0, '0));
      repeat (12) @(posedge fab_clk);
      ahb_read(ADDR_ERROR);
    end

    // clear against a set every cycle
    for (int c = 0; c < 250; c++) reserved_command(c % 4);
    wait_cycles(60);
    error_high_from = current_cycle();
    error_high_to = error_high_from + 140;
    repeat (3) begin
      void'(bus_transfer(ADDR_ERROR, 1, 32'h1));
      for (int k = 0; k < 10; k++) void'(bus_transfer(ADDR_ERROR, 0, '0));
      wait_cycles(30);
    end
    settle();
    ahb_write(ADDR_ERROR, 32'h1);
    repeat (10) @(posedge fab_clk);
    ahb_read(ADDR_ERROR);

    // LINES read during line starts
    fork
      begin
        void'(send(0, random_packet()));
        void'(send(1, random_packet()));
        for (int s = 0; s < 2; s++) begin
          wait_ready(s);
          line_start(s, small_reference());
          repeat (4) step(s);
        end
        settle();
        reading = 0;
      end
      begin
        reading = 1;
        while (reading) begin
          transfer = bus_transfer($urandom_range(3) == 0 ? ADDR_STATUS : ADDR_LINES, 0, '0);
          if (ahb_queue.size() > 2) wait_transfer(transfer);
          @(posedge fab_clk);
        end
      end
    join

    // DROPS read during drops
    fork
      begin
        for (int k = 0; k < 20; k++) void'(send(k % 4, random_packet(), PACKET_EARLY_LAST, $urandom_range(6)));
        wait_stream_idle();
        repeat (10) @(posedge fab_clk);
        reading = 0;
      end
      begin
        reading = 1;
        while (reading) begin
          transfer = bus_transfer($urandom_range(5) == 0 ? ADDR_ERROR : ADDR_DROPS, 0, '0);
          if (ahb_queue.size() > 2) wait_transfer(transfer);
          @(posedge fab_clk);
        end
      end
    join
    finish_run();
  endtask

  // rst_n alone at each handshake phase
  task automatic test_compute_reset();
    stream_packet packet;
    stream_packet last_one;

    start_run();
    fork traffic(); join_none
    void'(send(0, random_packet()));
    void'(send(1, random_packet()));
    wait_ready(0);
    line_start(0, small_reference());
    traffic_slots = '{0};
    traffic_on = 1;
    wait_ready(1);

    // mid-packet, slot 1 full, held step and mask write after the rise
    mask_write(2, 1, 32'h0000_FFFF);
    packet = send(2, random_packet());
    wait_beat(packet, 100);
    compute_reset_begin();
    repeat (12) @(posedge clk);
    issue(with_mask(command_item(0, OP_STEP, 16'h0), 2, 0, 32'h00FF_FF00));
    compute_reset_end();
    wait_accept();
    settle();
    wait_stream_idle();
    repeat (10) @(posedge fab_clk);
    read_all();
    ahb_write(ADDR_ERROR, 32'h0000_010F);

    // full raised and taken raised
    void'(send(2, random_packet()));
    last_one = send(3, random_packet());
    wait_ready(2);
    wait_finished(last_one);
    traffic_on = 0;
    line_start(2, small_reference());
    repeat (30) step(2);
    wait_cycles(16);

    // unheld mask writes and reserved commands after the rise
    compute_reset_begin();
    repeat (10) @(posedge clk);
    for (int c = 0; c < 24; c++) begin
      seq_item item = with_mask(c < 8 ? command_item(2, OP_RESERVED, 16'h0) : no_item(), 1, 0, (32'd1 << (c + 1)) - 1);
      item.hold = 0;
      issue(item);
    end
    compute_reset_end();
    void'(send(1, random_packet()));
    wait_accept();
    settle();
    line_start(3, small_reference());
    settle();
    read_all();
    wait_ready(1);
    line_start(1, small_reference());
    traffic_slots = '{1};
    traffic_on = 1;

    // 2 ns pulse with slot 0 full
    mask_write(0, 0, 32'h0F0F_0F0F);
    void'(send(0, random_packet()));
    wait_ready(0);
    short_compute_reset(2.0);
    wait_accept();
    packet = send(0, random_packet());
    wait_beat(packet, 128);
    line_start(0, small_reference());
    settle();
    wait_ready(0);
    line_start(0, small_reference());
    repeat (10) step(0);
    finish_run();
  endtask

  // fab_rst_n alone at each handshake phase
  task automatic test_fabric_reset();
    stream_packet packet;
    stream_packet last_one;
    ahb_transfer transfer;

    start_run();
    fork traffic(); join_none
    void'(send(0, random_packet()));
    void'(send(1, random_packet()));
    wait_ready(0);
    line_start(0, small_reference());
    traffic_slots = '{0};
    traffic_on = 1;
    wait_ready(1);

    // mid-packet with STREAM_ENABLE low, slot 1 full, reads after the rise
    packet = send(2, random_packet());
    wait_beat(packet, 60);
    ahb_write(ADDR_CTRL, 32'h0);
    wait_beat(packet, 120);
    fabric_reset_begin();
    repeat (6) @(posedge fab_clk);
    void'(bus_transfer(ADDR_CTRL, 0, '0));
    void'(bus_transfer(ADDR_DROPS, 0, '0));
    transfer = bus_transfer(ADDR_ERROR, 0, '0);
    fabric_reset_end();
    wait_transfer(transfer);
    wait_ready(2);
    line_start(2, small_reference());
    wait_cycles(40);
    line_start(1, small_reference());
    traffic_slots = '{0, 2};

    // full raised and taken raised, write and read after the rise
    void'(send(0, random_packet()));
    last_one = send(1, random_packet());
    wait_ready(0);
    wait_finished(last_one);
    traffic_on = 0;
    line_start(0, small_reference());
    repeat (30) step(0);
    while (seq_items.size() > 28) @(posedge clk);
    traffic_on = 1;
    fabric_reset_begin();
    repeat (8) @(posedge fab_clk);
    void'(bus_transfer(ADDR_CTRL, 1, 32'h0));
    void'(bus_transfer(ADDR_CTRL, 0, '0));
    transfer = bus_transfer(ADDR_CTRL, 1, 32'h1);
    fabric_reset_end();
    wait_transfer(transfer);
    wait_cycles(40);
    line_start(1, small_reference());
    line_start(2, small_reference());

    // DROPS cleared, another slave first after the rise
    void'(send(3, random_packet(), PACKET_EARLY_LAST, 20));
    wait_stream_idle();
    repeat (8) @(posedge fab_clk);
    read_all();
    fabric_reset_begin();
    repeat (4) @(posedge fab_clk);
    void'(other_transfer(0));
    void'(bus_transfer(ADDR_DROPS, 0, '0));
    transfer = bus_transfer(ADDR_ERROR, 0, '0);
    fabric_reset_end();
    wait_transfer(transfer);

    // new packets after the resets
    void'(send(1, random_packet()));
    void'(send(0, random_packet()));
    wait_ready(1);
    line_start(1, small_reference());
    wait_ready(0);
    line_start(0, small_reference());
    repeat (8) step(0);
    finish_run();
  endtask

  // ERROR clears written while rst_n is low
  int clears_written = 0;

  task automatic clear_error_command();
    ahb_write(ADDR_ERROR, 32'h1);
    clears_written++;
    repeat (10) @(posedge fab_clk);
  endtask

  // The count of clears before the reset is brought to an odd or an even
  // number, because a handshake between the domains can keep state that a
  // reset of one side leaves alone. The set in the first cycle of seq_accept
  // comes after the clear written in reset has had its 4 fab_clk cycles, so
  // it must stay until software clears it.
  task automatic clear_across_reset(bit odd_clears, int write_cycles, int rise_cycles);
    seq_item item;

    reserved_command(0);
    settle();
    do clear_error_command(); while (clears_written % 2 != odd_clears);
    ahb_read(ADDR_ERROR);

    // clear written in reset, reserved command held for the rise
    compute_reset_begin();
    repeat (write_cycles) @(posedge fab_clk);
    ahb_write(ADDR_ERROR, 32'h1);
    clears_written++;
    item = command_item(0, OP_RESERVED, 16'h0);
    item.tag = 1;
    tagged_first = -1;
    issue(item);
    repeat (rise_cycles) @(posedge fab_clk);
    compute_reset_end();
    wait_accept();
    while (tagged_first < 0) @(posedge clk);

    // ERROR.COMMAND held for 40 fab_clk cycles
    error_high_cause = "no clear was written after the set";
    error_high_from = tagged_first + 1 + SET_CYCLES;
    error_high_to = error_high_from + 90;
    while (current_cycle() <= error_high_to + CHECK_LAG) ahb_read(ADDR_ERROR);
    error_high_to = -1;

    clear_error_command();
    ahb_read(ADDR_ERROR);
  endtask

  task automatic test_clear_reset();
    start_run();
    clear_across_reset(1, 6, 5);
    clear_across_reset(0, 6, 5);
    clear_across_reset(1, 12, 0);
    clear_across_reset(0, 12, 0);
    finish_run();
  endtask

  // random traffic
  bit random_done = 0;

  task automatic random_stream(int cycles);
    int stop_cycle = current_cycle() + cycles;
    while (current_cycle() < stop_cycle) begin
      int roll = $urandom_range(99);
      int kind = PACKET_GOOD;
      int param = 0;
      rdu_packet content = $urandom_range(1) ? random_packet() : steady_packet();
      if (roll >= 70) begin
        kind = PACKET_EARLY_LAST;
        param = $urandom_range(roll >= 95 ? 254 : 12);
      end
      else if (roll >= 65) begin
        kind = PACKET_LATE_LAST;
        param = $urandom_range(8, 1);
      end
      else if (roll >= 60) begin
        kind = PACKET_SLOT_CHANGE;
        param = $urandom_range(255, 1);
      end
      void'(send($urandom_range(3), content, kind, param, $urandom_range(30)));
      while (stream_queue.size() > 0) @(posedge fab_clk);
    end
    wait_stream_idle();
    random_done = 1;
  endtask

  task automatic random_sequencer();
    while (!random_done) begin
      @(posedge clk);
      if (seq_items.size() < 2) begin
        int roll = $urandom_range(99);
        int slot = $urandom_range(3);
        bit [15:0] reference = $urandom_range(3) == 0 ? 16'($urandom) : small_reference();
        seq_item item = no_item();
        bit [3:0] ready = observed[observed.size() - 1].ready;

        if (ready != 0 && roll < 10) begin
          do slot = $urandom_range(3); while (!ready[slot]);
          item = command_item(slot, OP_LINE_START, reference);
        end
        else if (roll < 50) item = command_item(slot, OP_STEP, reference);
        else if (roll < 62) item = command_item(slot, OP_ZONE_ADVANCE, reference);
        else if (roll < 65) item = command_item(slot, OP_LINE_START, reference);
        else if (roll < 67) item = command_item(slot, OP_RESERVED, reference);

        if ($urandom_range(99) < 12) begin
          bit column = $urandom_range(1);
          bit [31:0] mask = $urandom_range(2) == 0 ? 32'hFFFF_FFFF : $urandom;
          if (!column && $urandom_range(9) == 0) mask = '0;
          if (column && mask == 0) mask = 32'h8000_0000;
          item = with_mask(item, $urandom_range(3), column, mask);
        end
        issue(item);
      end
    end
  endtask

  task automatic random_bus();
    bit stream_stopped = 0;
    int restart_at = 0;
    while (!random_done) begin
      int roll = $urandom_range(99);
      while (ahb_queue.size() >= 2) @(posedge fab_clk);
      if (stream_stopped && fab_cycle >= restart_at) begin
        void'(bus_transfer(ADDR_CTRL, 1, 32'h1));
        stream_stopped = 0;
      end
      else if (roll < 40) void'(bus_transfer(8'(4 * $urandom_range(5)), 0, '0, 3'd2, 2'($urandom_range(3, 2))));
      else if (roll < 48) void'(bus_transfer(8'($urandom), 1'($urandom), $urandom, $urandom_range(3) == 0 ? 3'($urandom) : 3'd2));
      else if (roll < 54) void'(bus_transfer(ADDR_ERROR, 1, $urandom & 32'h0000_010F));
      else if (roll < 56 && !stream_stopped) begin
        void'(bus_transfer(ADDR_CTRL, 1, 32'h0));
        stream_stopped = 1;
        restart_at = fab_cycle + $urandom_range(150, 40);
      end
      else if (roll < 59) void'(bus_transfer(8'(4 * $urandom_range(5)), 1, $urandom));
      else if (roll < 75) void'(other_transfer($urandom_range(3)));
      else repeat ($urandom_range(6, 1)) @(posedge fab_clk);
    end
    if (stream_stopped) void'(bus_transfer(ADDR_CTRL, 1, 32'h1));
  endtask

  task automatic test_random();
    start_run();
    fork
      random_stream(2600);
      random_sequencer();
      random_bus();
    join
    finish_run();
  endtask

  // main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    clk_period = period_ns;
    fab_phase = 0.1 + 0.1 * (seed % 9);

    set_late = SET_CYCLES * clk_period;
    ready_rise_late = 7 * FAB_PERIOD + 12 * clk_period;
    synced_lag = 3 * FAB_PERIOD + clk_period;

    model = new(rdu_pkg::SLOTS);
    for (int s = 0; s < MAX_SLOTS; s++) begin
      ready_value[s] = new(0);
      full_value[s] = new(0);
      current_value[s] = new(0);
      started_value[s] = new(0);
      take_time[s] = -1000.0;
      line_start_cycle[s] = -100;
    end
    lines_value = new(0);
    drops_value = new(0);
    ctrl_value = new(1);
    for (int b = 0; b < 4; b++) error_bit[b] = new();
    dropped_bit = new();

    // The design's own assertions hold only once each reset has acted. Gate
    // simulation starts from random register values, so they are switched on
    // four fab_clk cycles after both resets have first been released.
    $assertoff;

    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(fab_phase);
        forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
      end
      begin
        wait (rst_n && fab_rst_n);
        repeat (4) @(posedge fab_clk);
        $asserton;
      end
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "partial": test_partial();
      "commands": test_commands();
      "stream": test_stream();
      "ahb": test_ahb();
      "compute_reset": test_compute_reset();
      "fabric_reset": test_fabric_reset();
      "clear_reset": test_clear_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
