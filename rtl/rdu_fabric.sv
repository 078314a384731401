// Fabric clock domain of the top, with its reset and status synchronizers.
module rdu_fabric (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        plane_tvalid,
  output logic        plane_tready,
  input  logic [63:0] plane_tdata,
  input  logic        plane_tlast,
  input  logic [1:0]  plane_tdest,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic [15:0] ram_write_enable,
  output logic [6:0]  ram_write_address,
  output logic [63:0] ram_write_data,
  input  logic [3:0]  comp_current,
  input  logic [3:0]  comp_next_ready,
  input  logic [3:0]  comp_started,
  input  logic [3:0]  comp_taken,
  input  logic        comp_armed,
  input  logic [3:0]  comp_error,
  input  logic [15:0] comp_lines_gray,
  input  logic        comp_clear_ack,
  output logic [3:0]  fab_full,
  output logic        fab_live,
  output logic        fab_clear_req,
  output logic [3:0]  fab_clear_mask
);

  logic        rst_sync_n;
  logic        compute_rst_sync_n;
  logic [3:0]  current_sync;
  logic [3:0]  ready_sync;
  logic [3:0]  started_sync;
  logic [3:0]  taken_sync;
  logic        armed_sync;
  logic [3:0]  error_sync;
  logic [15:0] lines_gray_sync;
  logic        clear_ack_sync;
  logic [15:0] lines_xor2;
  logic [15:0] lines_xor4;
  logic [15:0] lines_xor8;
  logic [15:0] lines;
  logic [1:0]  lines_hold_pipe;
  logic        lines_hold;
  logic        stream_enable;
  logic        drop_pulse;

  // resets
  rdu_reset_sync u_fabric_reset (
    .clk(fab_clk),
    .async_rst_n(fab_rst_n),
    .sync_rst_n(rst_sync_n)
  );

  // The compute reset is taken here a second time, with its own asynchronous
  // assertion, so that even a pulse much shorter than a fab_clk period drops
  // fab_live and aborts the packet in progress.
  rdu_reset_sync u_compute_reset (
    .clk(fab_clk),
    .async_rst_n(rst_n),
    .sync_rst_n(compute_rst_sync_n)
  );

  // compute-side status
  rdu_sync #(.WIDTH(4)) u_sync_current (
    .clk(fab_clk),
    .async_in(comp_current),
    .sync_out(current_sync)
  );

  rdu_sync #(.WIDTH(4)) u_sync_ready (
    .clk(fab_clk),
    .async_in(comp_next_ready),
    .sync_out(ready_sync)
  );

  rdu_sync #(.WIDTH(4)) u_sync_started (
    .clk(fab_clk),
    .async_in(comp_started),
    .sync_out(started_sync)
  );

  rdu_sync #(.WIDTH(4)) u_sync_taken (
    .clk(fab_clk),
    .async_in(comp_taken),
    .sync_out(taken_sync)
  );

  rdu_sync #(.WIDTH(1)) u_sync_armed (
    .clk(fab_clk),
    .async_in(comp_armed),
    .sync_out(armed_sync)
  );

  rdu_sync #(.WIDTH(4)) u_sync_error (
    .clk(fab_clk),
    .async_in(comp_error),
    .sync_out(error_sync)
  );

  rdu_sync #(.WIDTH(16)) u_sync_lines (
    .clk(fab_clk),
    .async_in(comp_lines_gray),
    .sync_out(lines_gray_sync)
  );

  rdu_sync #(.WIDTH(1)) u_sync_clear_ack (
    .clk(fab_clk),
    .async_in(comp_clear_ack),
    .sync_out(clear_ack_sync)
  );

  // line count back to binary
  // Written as four XOR levels rather than a chain, because the result goes to
  // ahb_hrdata through the read mux within the port's output budget.
  assign lines_xor2 = lines_gray_sync ^ (lines_gray_sync >> 1);
  assign lines_xor4 = lines_xor2 ^ (lines_xor2 >> 2);
  assign lines_xor8 = lines_xor4 ^ (lines_xor4 >> 4);
  assign lines = lines_xor8 ^ (lines_xor8 >> 8);

  // line count hold
  // A compute reset clears the Gray count in one step, so the synchronizer can
  // take a mix of old and cleared bits at any edge from the first one after
  // rst_n falls. Such a sample leaves the synchronizer one edge later, when the
  // reset copy here is already low, so LINES reads 0 from then until two edges
  // after that copy rises. The synchronizer holds the cleared count by then,
  // as long as the clk period is shorter than the fab_clk period.
  always_ff @(posedge fab_clk) begin
    lines_hold_pipe <= {lines_hold_pipe[0], !compute_rst_sync_n};
  end

  assign lines_hold = !compute_rst_sync_n | (|lines_hold_pipe);

  // plane stream
  rdu_plane_writer u_writer (
    .fab_clk(fab_clk),
    .rst_sync_n(rst_sync_n),
    .compute_rst_sync_n(compute_rst_sync_n),
    .scan_en(scan_en),
    .stream_enable(stream_enable),
    .plane_tvalid(plane_tvalid),
    .plane_tready(plane_tready),
    .plane_tdata(plane_tdata),
    .plane_tlast(plane_tlast),
    .plane_tdest(plane_tdest),
    .current_sync(current_sync),
    .taken_sync(taken_sync),
    .armed_sync(armed_sync),
    .ram_write_enable(ram_write_enable),
    .ram_write_address(ram_write_address),
    .ram_write_data(ram_write_data),
    .fab_full(fab_full),
    .fab_live(fab_live),
    .drop_pulse(drop_pulse)
  );

  // registers
  rdu_ahb_regs u_registers (
    .fab_clk(fab_clk),
    .rst_sync_n(rst_sync_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .stream_enable(stream_enable),
    .drop_pulse(drop_pulse),
    .fab_full(fab_full),
    .current_sync(current_sync),
    .ready_sync(ready_sync),
    .started_sync(started_sync),
    .error_sync(error_sync),
    .lines(lines),
    .lines_hold(lines_hold),
    .clear_ack_sync(clear_ack_sync),
    .fab_clear_req(fab_clear_req),
    .fab_clear_mask(fab_clear_mask)
  );

endmodule
