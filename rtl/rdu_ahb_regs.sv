// AHB-Lite slave with the block's six registers. Out of reset it answers every
// transfer with zero wait states, and a bad one with the two-cycle ERROR
// response. A transfer addressed while the fabric logic is still in reset waits
// in its data phase and is served once the logic is out of reset. Clears of the
// compute-side ERROR bits are gathered and sent across by a toggle request.
module rdu_ahb_regs
  import rdu_pkg::*;
(
  input  logic        fab_clk,
  input  logic        rst_sync_n,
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
  output logic        stream_enable,
  input  logic        drop_pulse,
  input  logic [3:0]  fab_full,
  input  logic [3:0]  current_sync,
  input  logic [3:0]  ready_sync,
  input  logic [3:0]  started_sync,
  input  logic [3:0]  error_sync,
  input  logic [15:0] lines,
  input  logic        lines_hold,
  input  logic        clear_ack_sync,
  output logic        fab_clear_req,
  output logic [3:0]  fab_clear_mask
);

  localparam logic [2:0] REGISTER_ID = 3'd0;
  localparam logic [2:0] REGISTER_CTRL = 3'd1;
  localparam logic [2:0] REGISTER_ERROR = 3'd2;
  localparam logic [2:0] REGISTER_STATUS = 3'd3;
  localparam logic [2:0] REGISTER_LINES = 3'd4;
  localparam logic [2:0] REGISTER_DROPS = 3'd5;
  localparam logic [5:0] LAST_WORD = 6'd5;
  localparam logic [31:0] ID_VALUE = {24'h524455, 8'(SLOTS)};

  logic        transfer;
  logic        transfer_error;
  logic [2:0]  stall_history;
  logic        stale_access;
  logic        access_valid;
  logic        access_error;
  logic        access_write;
  logic [2:0]  access_register;
  logic        write_strobe;
  logic        error_write;
  logic        dropped;
  logic [15:0] drops;
  logic [3:0]  clear_pending;
  logic [3:0]  clear_wanted;
  logic        request_free;
  logic [3:0]  reset_history;
  logic        clear_restart;

  // address phase
  assign transfer = ahb_hsel & ahb_htrans[1];
  assign transfer_error = transfer & ((ahb_haddr[7:2] > LAST_WORD) | (ahb_haddr[1:0] != 2'b00) | (ahb_hsize != 3'd2));

  always_ff @(posedge fab_clk) begin
    stall_history <= {stall_history[1:0], !ahb_hready};
  end

  // The access registers take no reset, so that an address phase taken in the
  // reset release cycles is kept. Such a phase ends at most three edges before
  // the reset does, so after four stalled edges in reset the access is cleared.
  // This matters when ready is looped back, because ahb_hready then stays low
  // through the whole reset and nothing else replaces the power-up value.
  assign stale_access = !rst_sync_n & !ahb_hready & (&stall_history);

  always_ff @(posedge fab_clk) begin
    if (ahb_hready) begin
      access_valid <= transfer;
      access_error <= transfer_error;
      access_write <= ahb_hwrite;
      access_register <= ahb_haddr[4:2];
    end else if (stale_access) begin
      access_valid <= 1'b0;
    end
  end

  // response
  always_ff @(posedge fab_clk) begin
    if (!rst_sync_n) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else if (ahb_hready) begin
      ahb_hreadyout <= !transfer_error;
      ahb_hresp <= transfer_error;
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (!ahb_hreadyout) begin
      // first cycle out of reset
      ahb_hreadyout <= !(access_valid & access_error);
      ahb_hresp <= access_valid & access_error;
    end
  end

  // register writes
  assign write_strobe = ahb_hready & access_valid & access_write & !access_error;
  assign error_write = write_strobe & (access_register == REGISTER_ERROR);

  always_ff @(posedge fab_clk) begin
    if (!rst_sync_n) begin
      stream_enable <= 1'b1;
      dropped <= 1'b0;
      drops <= '0;
    end else begin
      if (write_strobe && access_register == REGISTER_CTRL) begin
        stream_enable <= ahb_hwdata[0];
      end
      dropped <= drop_pulse | (dropped & !(error_write & ahb_hwdata[8]));
      drops <= drops + 16'(drop_pulse);
    end
  end

  // compute-side error clear
  // Slot control takes the mask without a synchronizer, so the request and its
  // mask stay still while a request is crossing, in reset too. After five
  // edges of reset any request sent before it has been taken, and both return
  // to 0 together, which slot control reads as a request that clears nothing.
  assign clear_wanted = clear_pending | (ahb_hwdata[3:0] & {4{error_write}});
  assign request_free = fab_clear_req == clear_ack_sync;

  always_ff @(posedge fab_clk) begin
    reset_history <= {reset_history[2:0], !rst_sync_n};
  end

  assign clear_restart = !rst_sync_n & (&reset_history);

  always_ff @(posedge fab_clk) begin
    if (clear_restart) begin
      clear_pending <= '0;
      fab_clear_req <= 1'b0;
      fab_clear_mask <= '0;
    end else if (!rst_sync_n) begin
      clear_pending <= '0;
    end else if (request_free && clear_wanted != 4'b0000) begin
      clear_pending <= '0;
      fab_clear_req <= !fab_clear_req;
      fab_clear_mask <= clear_wanted;
    end else begin
      clear_pending <= clear_wanted;
    end
  end

  // read data
  always_comb begin
    case (access_register)
      REGISTER_ID: ahb_hrdata = ID_VALUE;
      REGISTER_CTRL: ahb_hrdata = {31'b0, stream_enable};
      REGISTER_ERROR: ahb_hrdata = {23'b0, dropped, 4'b0, error_sync};
      REGISTER_STATUS: ahb_hrdata = {16'b0, started_sync, fab_full, ready_sync, current_sync};
      REGISTER_LINES: ahb_hrdata = lines_hold ? 32'b0 : {16'b0, lines};
      REGISTER_DROPS: ahb_hrdata = {16'b0, drops};
      default: ahb_hrdata = '0;
    endcase
  end

  // bus assumptions
  // While this slave holds a data phase, the bus ready must be its own.
  always_ff @(posedge fab_clk) begin
    if (rst_sync_n && access_valid && !ahb_hreadyout) begin
      assert (!ahb_hready);
    end
  end

endmodule
