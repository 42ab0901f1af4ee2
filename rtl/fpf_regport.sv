// ----------------------------------------------------------------------------
// fpf_regport.sv  Register port handshake on reg_clk
// ----------------------------------------------------------------------------

module fpf_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        req_toggle,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [15:0] rdata_hold
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  // Both resets are taken as data so that the handshake clears on a
  // reg_clk edge and the request registers stay unchanged for at least
  // one edge after either reset asserts.
  logic reg_reset_sync_n;
  logic core_reset_sync_n;
  logic ack_toggle_sync;
  logic port_ready;

  fpf_sync u_reg_reset_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (reg_rst_n),
    .q     (reg_reset_sync_n)
  );

  fpf_sync u_core_reset_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_reset_sync_n)
  );

  fpf_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (ack_toggle),
    .q     (ack_toggle_sync)
  );

  assign port_ready = reg_reset_sync_n & core_reset_sync_n;

  // A core reset clears the acknowledge toggle at the same time as it
  // reaches u_core_reset_sync. The toggle gets one stage more, so the port
  // is cleared before a toggle changed by the reset can look like an
  // acknowledge.
  logic ack_toggle_late_q;

  always_ff @(posedge reg_clk) begin
    ack_toggle_late_q <= ack_toggle_sync;
  end

  // --------------------------------------------------------------------------
  // Request and acknowledge
  // --------------------------------------------------------------------------

  logic        req_toggle_q;
  logic        req_write_q;
  logic [7:0]  req_addr_q;
  logic [15:0] req_wdata_q;
  logic        pending_q;
  logic        ack_q;
  logic [15:0] rdata_q;
  logic        toggles_equal;
  logic        accept;
  logic        complete;

  assign toggles_equal = (ack_toggle_late_q == req_toggle_q);
  assign accept        = reg_req & ~pending_q & ~ack_q & toggles_equal;
  assign complete      = pending_q & toggles_equal;

  always_ff @(posedge reg_clk) begin
    if (!port_ready) begin
      req_toggle_q <= 1'b0;
      req_write_q  <= 1'b0;
      req_addr_q   <= 8'd0;
      req_wdata_q  <= 16'd0;
      pending_q    <= 1'b0;
      ack_q        <= 1'b0;
      rdata_q      <= 16'd0;
    end else if (accept) begin
      req_toggle_q <= ~req_toggle_q;
      req_write_q  <= reg_write;
      req_addr_q   <= reg_addr;
      req_wdata_q  <= reg_wdata;
      pending_q    <= 1'b1;
    end else if (complete) begin
      pending_q <= 1'b0;
      ack_q     <= 1'b1;
      rdata_q   <= req_write_q ? 16'd0 : rdata_hold;
    end else if (ack_q && !reg_req) begin
      ack_q <= 1'b0;
    end
  end

  // Gating with the synchronized resets takes reg_ack low one edge before
  // the clearing edge.
  assign reg_ack    = ack_q & port_ready;
  assign reg_rdata  = rdata_q;
  assign req_toggle = req_toggle_q;
  assign req_write  = req_write_q;
  assign req_addr   = req_addr_q;
  assign req_wdata  = req_wdata_q;

endmodule
