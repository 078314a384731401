// Slot control takes the sequencer's commands and mask writes into port
// registers and executes them one cycle later on the state of their slot, which
// is read and written at that same edge, so that commands of one slot in
// consecutive cycles see each other in order. A command that runs writes the
// plane store read address and the step tag. The sticky errors, the line
// counter and the compute side of each slot's buffer handshake live here too.
module rdu_slot_ctrl
  import rdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,
  input  logic                  tiles_live,
  input  logic                  seq_valid,
  input  logic [1:0]            seq_slot,
  input  logic [1:0]            seq_op,
  input  logic [TERM_BITS-1:0]  seq_ref,
  input  logic                  seq_mask_valid,
  input  logic [1:0]            seq_mask_slot,
  input  logic                  seq_mask_col,
  input  logic [ARRAY_SIZE-1:0] seq_mask,
  output logic                  seq_accept,
  output logic [3:0]            seq_ready,
  output logic                  seq_error,
  output logic                  read_enable,
  output logic [6:0]            read_address,
  output logic                  tag_valid,
  output logic [1:0]            tag_slot,
  output logic                  tag_load,
  output logic [TERM_BITS-1:0]  tag_ref,
  output logic [ARRAY_SIZE-1:0] tag_row_mask,
  output logic [ARRAY_SIZE-1:0] tag_col_mask,
  input  logic                  ref_overflow,
  output logic [3:0]            comp_current,
  output logic [3:0]            comp_next_ready,
  output logic [3:0]            comp_started,
  output logic [3:0]            comp_taken,
  output logic                  comp_armed,
  output logic [3:0]            comp_error,
  output logic [15:0]           comp_lines_gray,
  output logic                  comp_clear_ack,
  input  logic [3:0]            fab_full,
  input  logic                  fab_live,
  input  logic                  fab_clear_req,
  input  logic [3:0]            fab_clear_mask
);

  localparam logic [1:0] OP_RESERVED = 2'd3;
  localparam logic [3:0] FIRST_ZONE = 4'd1;
  localparam logic [3:0] LAST_ZONE = 4'd15;
  localparam logic [3:0] SEED_PLANE = 4'd0;

  localparam int ERROR_COMMAND = 0;
  localparam int ERROR_NOT_READY = 1;
  localparam int ERROR_ZONE = 2;
  localparam int ERROR_REFERENCE = 3;

  logic                  command_valid;
  logic [1:0]            command_slot;
  logic [1:0]            command_op;
  logic [TERM_BITS-1:0]  command_ref;
  logic                  mask_valid;
  logic [1:0]            mask_slot;
  logic                  mask_col;
  logic [ARRAY_SIZE-1:0] mask_value;

  logic [3:0]            full_seen;
  logic                  live_seen;
  logic                  live_seen_low;
  logic                  clear_request_seen;

  logic [3:0]            slot_zone [4];
  logic [TERM_BITS-1:0]  slot_ref [4];
  logic [ARRAY_SIZE-1:0] slot_line_row_mask [4];
  logic [ARRAY_SIZE-1:0] slot_line_col_mask [4];
  logic [ARRAY_SIZE-1:0] slot_active_row_mask [4];
  logic [ARRAY_SIZE-1:0] slot_active_col_mask [4];

  logic                  slot_supported;
  logic                  selected_started;
  logic                  selected_current;
  logic                  selected_next_ready;
  logic [3:0]            selected_zone;
  logic                  is_step;
  logic                  is_line_start;
  logic                  is_zone_advance;
  logic                  is_reserved;
  logic                  line_take;
  logic                  line_run;
  logic                  step_run;
  logic                  advance_run;
  logic                  command_run;
  logic                  at_last_zone;
  logic [3:0]            advanced_zone;
  logic [3:0]            written_zone;
  logic [3:0]            read_plane;
  logic                  read_buffer;
  logic [TERM_BITS-1:0]  read_ref;

  logic [3:0]            error_set;
  logic [3:0]            error_clear;
  logic [15:0]           line_count;
  logic                  tag_clk;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      seq_accept <= 1'b0;
      command_valid <= 1'b0;
      mask_valid <= 1'b0;
    end else begin
      seq_accept <= tiles_live;
      command_valid <= seq_valid & seq_accept;
      mask_valid <= seq_mask_valid & seq_accept;
    end
  end

  always_ff @(posedge clk) begin
    command_slot <= seq_slot;
    command_op <= seq_op;
    command_ref <= seq_ref;
    mask_slot <= seq_mask_slot;
    mask_col <= seq_mask_col;
    mask_value <= seq_mask;
  end

  // fabric synchronizers
  rdu_sync #(
    .WIDTH(4)
  ) u_full_sync (
    .clk(clk),
    .async_in(fab_full),
    .sync_out(full_seen)
  );

  rdu_sync u_live_sync (
    .clk(clk),
    .async_in(fab_live),
    .sync_out(live_seen)
  );

  rdu_sync u_clear_sync (
    .clk(clk),
    .async_in(fab_clear_req),
    .sync_out(clear_request_seen)
  );

  // arming
  // After its own reset the compute side ignores fab_full until it has seen
  // fab_live fall and rise. A full flag from before the reset names a buffer
  // that was chosen against the old current buffer, which the reset cleared.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      comp_armed <= 1'b0;
      live_seen_low <= 1'b0;
    end else if (!live_seen) begin
      comp_armed <= 1'b0;
      live_seen_low <= 1'b1;
    end else if (live_seen_low) begin
      comp_armed <= 1'b1;
    end
  end

  // command decode
  assign slot_supported = int'(command_slot) < SLOTS;
  assign selected_started = comp_started[command_slot];
  assign selected_current = comp_current[command_slot];
  assign selected_next_ready = comp_next_ready[command_slot];
  assign selected_zone = slot_zone[command_slot];

  assign is_step = command_valid & slot_supported & (command_op == OP_STEP);
  assign is_line_start = command_valid & slot_supported & (command_op == OP_LINE_START);
  assign is_zone_advance = command_valid & slot_supported & (command_op == OP_ZONE_ADVANCE);
  assign is_reserved = command_valid & slot_supported & (command_op == OP_RESERVED);

  assign line_take = is_line_start & selected_next_ready;
  assign line_run = is_line_start & (selected_next_ready | selected_started);
  assign step_run = is_step & selected_started;
  assign advance_run = is_zone_advance & selected_started;
  assign command_run = line_run | step_run | advance_run;

  // zone
  assign at_last_zone = selected_zone == LAST_ZONE;
  assign advanced_zone = at_last_zone ? LAST_ZONE : selected_zone + 4'd1;
  assign written_zone = line_run ? FIRST_ZONE : advanced_zone;

  // slot states
  for (genvar s = 0; s < 4; s++) begin : g_slot
    if (s < SLOTS) begin : g_used
      logic selected;
      logic mask_selected;

      assign selected = command_slot == 2'(s);
      assign mask_selected = mask_valid & (mask_slot == 2'(s));

      rdu_slot_state u_state (
        .clk(clk),
        .rst_sync_n(rst_sync_n),
        .scan_en(scan_en),
        .fabric_live(live_seen),
        .armed(comp_armed),
        .full(full_seen[s]),
        .line_take(line_take & selected),
        .line_write(line_run & selected),
        .zone_write((line_run | advance_run) & selected),
        .zone_in(written_zone),
        .ref_in(command_ref),
        .row_mask_write(mask_selected & ~mask_col),
        .col_mask_write(mask_selected & mask_col),
        .mask_in(mask_value),
        .started(comp_started[s]),
        .current(comp_current[s]),
        .next_ready(comp_next_ready[s]),
        .taken(comp_taken[s]),
        .zone(slot_zone[s]),
        .ref_term(slot_ref[s]),
        .line_row_mask(slot_line_row_mask[s]),
        .line_col_mask(slot_line_col_mask[s]),
        .active_row_mask(slot_active_row_mask[s]),
        .active_col_mask(slot_active_col_mask[s])
      );
    end else begin : g_unused
      assign comp_started[s] = 1'b0;
      assign comp_current[s] = 1'b0;
      assign comp_next_ready[s] = 1'b0;
      assign comp_taken[s] = 1'b0;
      assign slot_zone[s] = FIRST_ZONE;
      assign slot_ref[s] = '0;
      assign slot_line_row_mask[s] = '1;
      assign slot_line_col_mask[s] = '1;
      assign slot_active_row_mask[s] = '1;
      assign slot_active_col_mask[s] = '1;
    end
  end

  // read address and tag
  assign read_buffer = selected_current ^ line_take;
  assign read_plane = line_run ? SEED_PLANE : (advance_run ? advanced_zone : selected_zone);
  assign read_ref = line_run ? '0 : (advance_run ? command_ref : slot_ref[command_slot]);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= command_run;
    end
  end

  assign read_enable = tag_valid;

  rdu_clock_gate u_tag_gate (
    .clk(clk),
    .enable(command_run),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    read_address <= {command_slot, read_buffer, read_plane};
    tag_slot <= command_slot;
    tag_load <= line_run;
    tag_ref <= read_ref;
    tag_row_mask <= line_run ? slot_line_row_mask[command_slot] : slot_active_row_mask[command_slot];
    tag_col_mask <= line_run ? slot_line_col_mask[command_slot] : slot_active_col_mask[command_slot];
  end

  // errors
  assign error_set[ERROR_COMMAND] = (command_valid & ~slot_supported) | is_reserved | ((is_step | is_zone_advance) & ~selected_started);
  assign error_set[ERROR_NOT_READY] = is_line_start & ~selected_next_ready;
  assign error_set[ERROR_ZONE] = advance_run & at_last_zone;
  assign error_set[ERROR_REFERENCE] = ref_overflow;

  // The fabric holds fab_clear_mask still from before it toggles the request
  // until the acknowledge returns, through a reset of either side, so the mask
  // is read here without a synchronizer, and only while the synchronized
  // request differs.
  assign error_clear = fab_clear_mask & {4{clear_request_seen != comp_clear_ack}};

  // In reset the acknowledge follows the request rather than going to 0. The
  // fabric keeps its request toggle through a compute reset, and an
  // acknowledge cleared to 0 would answer a request already served, which
  // would release a clear held back in the fabric into the running domain.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      comp_error <= '0;
      comp_clear_ack <= clear_request_seen;
      seq_error <= 1'b0;
    end else begin
      comp_error <= (comp_error & ~error_clear) | error_set;
      comp_clear_ack <= clear_request_seen;
      seq_error <= |comp_error;
    end
  end

  // ready flags
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      seq_ready <= '0;
    end else begin
      seq_ready <= comp_next_ready & {4{seq_accept}};
    end
  end

  // line counter
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      line_count <= '0;
      comp_lines_gray <= '0;
    end else begin
      if (line_take) begin
        line_count <= line_count + 16'd1;
      end
      comp_lines_gray <= line_count ^ (line_count >> 1);
    end
  end

  // tile reset assumption
  always_ff @(posedge clk) begin
    if (rst_sync_n && seq_accept) begin
      assert (tiles_live);
    end
  end

endmodule
