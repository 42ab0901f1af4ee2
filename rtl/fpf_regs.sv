// ----------------------------------------------------------------------------
// fpf_regs.sv  Register file and clk side of the handshake
// ----------------------------------------------------------------------------

module fpf_regs (
  input  logic        clk,
  input  logic        clk_core,
  input  logic        access_rst_n,
  input  logic        core_rst_n,
  input  logic        reg_rst_n,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [15:0] req_wdata,
  output logic        ack_toggle,
  output logic [15:0] rdata_hold,
  output logic [10:0] cfg_line_width,
  output logic [15:0] cfg_thr_scale,
  output logic [11:0] cfg_amp_min,
  output logic [31:0] cfg_weights,
  output logic [8:0]  cfg_min_support,
  output logic [15:0] cfg_det_floor,
  output logic [3:0]  cfg_pass_limit,
  output logic [3:0]  cfg_replace_limit,
  output logic        bist_start,
  output logic [3:0]  bist_slot_mask,
  output logic        test_ctrl_write,
  output logic [1:0]  test_ctrl_data,
  output logic        scan_in_write,
  output logic [15:0] scan_in_data,
  input  logic        frame_active,
  input  logic        flush_active,
  input  logic        input_blocked,
  input  logic        overrun_pulse,
  input  logic        marker_error_pulse,
  input  logic        frame_done_pulse,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [15:0] bist_fail_mask,
  input  logic [15:0] bist_fail_address,
  input  logic        scan_mode,
  input  logic [15:0] scan_in_word,
  input  logic [15:0] scan_out_word
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID             = 8'h00;
  localparam logic [7:0]  ADDR_LINE_WIDTH     = 8'h01;
  localparam logic [7:0]  ADDR_THR_SCALE      = 8'h02;
  localparam logic [7:0]  ADDR_AMP_MIN        = 8'h03;
  localparam logic [7:0]  ADDR_WEIGHT_LO      = 8'h04;
  localparam logic [7:0]  ADDR_WEIGHT_HI      = 8'h05;
  localparam logic [7:0]  ADDR_MIN_SUPPORT    = 8'h06;
  localparam logic [7:0]  ADDR_DET_FLOOR      = 8'h07;
  localparam logic [7:0]  ADDR_DECISION       = 8'h08;
  localparam logic [7:0]  ADDR_STATUS         = 8'h09;
  localparam logic [7:0]  ADDR_OVERRUN_COUNT  = 8'h0A;
  localparam logic [7:0]  ADDR_MARKER_ERRORS  = 8'h0B;
  localparam logic [7:0]  ADDR_FRAME_COUNT    = 8'h0C;
  localparam logic [7:0]  ADDR_BIST_CTRL      = 8'h10;
  localparam logic [7:0]  ADDR_BIST_STATUS    = 8'h11;
  localparam logic [7:0]  ADDR_BIST_FAIL      = 8'h12;
  localparam logic [7:0]  ADDR_BIST_FAIL_ADDR = 8'h13;
  localparam logic [7:0]  ADDR_TEST_CTRL      = 8'h20;
  localparam logic [7:0]  ADDR_SCAN_IN        = 8'h21;
  localparam logic [7:0]  ADDR_SCAN_OUT       = 8'h22;

  localparam logic [15:0] BLOCK_ID            = 16'h4650;
  localparam logic [10:0] LINE_WIDTH_RESET    = 11'd640;
  localparam logic [15:0] THR_SCALE_RESET     = 16'd2560;
  localparam logic [11:0] AMP_MIN_RESET       = 12'd16;
  localparam logic [15:0] WEIGHT_LO_RESET     = 16'h9CEF;
  localparam logic [15:0] WEIGHT_HI_RESET     = 16'h0136;
  localparam logic [8:0]  MIN_SUPPORT_RESET   = 9'd90;
  localparam logic [15:0] DET_FLOOR_RESET     = 16'd256;
  localparam logic [7:0]  DECISION_RESET      = 8'hC4;

  localparam logic [15:0] LINE_WIDTH_MIN      = 16'd8;
  localparam logic [15:0] LINE_WIDTH_MAX      = 16'd1024;

  // --------------------------------------------------------------------------
  // Request edge detect and acknowledge
  // --------------------------------------------------------------------------

  // reg_rst_n clears this side on a clk edge and never asynchronously. A
  // strobe already issued therefore completes.
  logic        req_toggle_sync;
  logic        reg_reset_sync_n;
  logic        core_ready_q;
  logic        req_seen_q;
  logic        write_strobe_q;
  logic [15:0] rdata_hold_q;
  logic [15:0] read_data;
  logic        start;

  fpf_sync u_req_sync (
    .clk   (clk),
    .rst_n (access_rst_n),
    .d     (req_toggle),
    .q     (req_toggle_sync)
  );

  fpf_sync u_reg_reset_sync (
    .clk   (clk),
    .rst_n (access_rst_n),
    .d     (reg_rst_n),
    .q     (reg_reset_sync_n)
  );

  // A request waits while the core is held in reset after scan mode.
  // Otherwise a write to a parameter register could be lost.
  always_ff @(posedge clk or negedge access_rst_n) begin
    if (!access_rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_rst_n;
    end
  end

  assign start = reg_reset_sync_n & core_ready_q & (req_toggle_sync != req_seen_q);

  always_ff @(posedge clk or negedge access_rst_n) begin
    if (!access_rst_n) begin
      req_seen_q     <= 1'b0;
      write_strobe_q <= 1'b0;
    end else if (!reg_reset_sync_n) begin
      req_seen_q     <= 1'b0;
      write_strobe_q <= 1'b0;
    end else begin
      write_strobe_q <= start & req_write;
      if (start) begin
        req_seen_q <= req_toggle_sync;
      end
    end
  end

  // The read data is held through a core reset, because the port can still
  // take an acknowledge that crossed just before the reset.
  always_ff @(posedge clk) begin
    if (start && !req_write) begin
      rdata_hold_q <= read_data;
    end
  end

  // The copy of the request toggle is the acknowledge toggle as well.
  assign ack_toggle = req_seen_q;
  assign rdata_hold = rdata_hold_q;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic write_parameter;
  logic write_line_width;
  logic write_thr_scale;
  logic write_amp_min;
  logic write_weight_lo;
  logic write_weight_hi;
  logic write_min_support;
  logic write_det_floor;
  logic write_decision;
  logic write_bist_ctrl;
  logic clear_overrun;
  logic clear_marker_errors;
  logic clear_frame_count;

  assign write_parameter     = write_strobe_q & ~scan_mode;
  assign write_line_width    = write_parameter & (req_addr == ADDR_LINE_WIDTH);
  assign write_thr_scale     = write_parameter & (req_addr == ADDR_THR_SCALE);
  assign write_amp_min       = write_parameter & (req_addr == ADDR_AMP_MIN);
  assign write_weight_lo     = write_parameter & (req_addr == ADDR_WEIGHT_LO);
  assign write_weight_hi     = write_parameter & (req_addr == ADDR_WEIGHT_HI);
  assign write_min_support   = write_parameter & (req_addr == ADDR_MIN_SUPPORT);
  assign write_det_floor     = write_parameter & (req_addr == ADDR_DET_FLOOR);
  assign write_decision      = write_parameter & (req_addr == ADDR_DECISION);
  assign write_bist_ctrl     = write_strobe_q & (req_addr == ADDR_BIST_CTRL);
  assign clear_overrun       = write_strobe_q & (req_addr == ADDR_OVERRUN_COUNT);
  assign clear_marker_errors = write_strobe_q & (req_addr == ADDR_MARKER_ERRORS);
  assign clear_frame_count   = write_strobe_q & (req_addr == ADDR_FRAME_COUNT);

  assign bist_start      = write_bist_ctrl & req_wdata[0];
  assign bist_slot_mask  = req_wdata[7:4];
  assign test_ctrl_write = write_strobe_q & (req_addr == ADDR_TEST_CTRL);
  assign test_ctrl_data  = req_wdata[1:0];
  assign scan_in_write   = write_strobe_q & (req_addr == ADDR_SCAN_IN);
  assign scan_in_data    = req_wdata;

  // --------------------------------------------------------------------------
  // Parameter registers
  // --------------------------------------------------------------------------

  logic [10:0] line_width_q;
  logic [15:0] thr_scale_q;
  logic [11:0] amp_min_q;
  logic [15:0] weight_lo_q;
  logic [15:0] weight_hi_q;
  logic [8:0]  min_support_q;
  logic [15:0] det_floor_q;
  logic [7:0]  decision_q;
  logic [3:0]  bist_mask_q;
  logic [10:0] line_width_clamped;

  always_comb begin
    if (req_wdata < LINE_WIDTH_MIN) begin
      line_width_clamped = LINE_WIDTH_MIN[10:0];
    end else if (req_wdata > LINE_WIDTH_MAX) begin
      line_width_clamped = LINE_WIDTH_MAX[10:0];
    end else begin
      line_width_clamped = req_wdata[10:0];
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_width_q  <= LINE_WIDTH_RESET;
      thr_scale_q   <= THR_SCALE_RESET;
      amp_min_q     <= AMP_MIN_RESET;
      weight_lo_q   <= WEIGHT_LO_RESET;
      weight_hi_q   <= WEIGHT_HI_RESET;
      min_support_q <= MIN_SUPPORT_RESET;
      det_floor_q   <= DET_FLOOR_RESET;
      decision_q    <= DECISION_RESET;
      bist_mask_q   <= 4'd0;
    end else begin
      if (write_line_width) begin
        line_width_q <= line_width_clamped;
      end
      if (write_thr_scale) begin
        thr_scale_q <= req_wdata;
      end
      if (write_amp_min) begin
        amp_min_q <= req_wdata[11:0];
      end
      if (write_weight_lo) begin
        weight_lo_q <= req_wdata;
      end
      if (write_weight_hi) begin
        weight_hi_q <= req_wdata;
      end
      if (write_min_support) begin
        min_support_q <= req_wdata[8:0];
      end
      if (write_det_floor) begin
        det_floor_q <= req_wdata;
      end
      if (write_decision) begin
        decision_q <= req_wdata[7:0];
      end
      if (write_bist_ctrl) begin
        bist_mask_q <= req_wdata[7:4];
      end
    end
  end

  assign cfg_line_width    = line_width_q;
  assign cfg_thr_scale     = thr_scale_q;
  assign cfg_amp_min       = amp_min_q;
  assign cfg_weights       = {weight_hi_q, weight_lo_q};
  assign cfg_min_support   = min_support_q;
  assign cfg_det_floor     = det_floor_q;
  assign cfg_pass_limit    = decision_q[3:0];
  assign cfg_replace_limit = decision_q[7:4];

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [15:0] overrun_count_q;
  logic [15:0] marker_errors_q;
  logic [15:0] frame_count_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overrun_count_q <= 16'd0;
    end else if (clear_overrun) begin
      overrun_count_q <= 16'd0;
    end else if (overrun_pulse && overrun_count_q != 16'hFFFF) begin
      overrun_count_q <= overrun_count_q + 16'd1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      marker_errors_q <= 16'd0;
    end else if (clear_marker_errors) begin
      marker_errors_q <= 16'd0;
    end else if (marker_error_pulse && marker_errors_q != 16'hFFFF) begin
      marker_errors_q <= marker_errors_q + 16'd1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_count_q <= 16'd0;
    end else if (clear_frame_count) begin
      frame_count_q <= 16'd0;
    end else if (frame_done_pulse) begin
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  always_comb begin
    case (req_addr)
      ADDR_ID:             read_data = BLOCK_ID;
      ADDR_LINE_WIDTH:     read_data = {5'd0, line_width_q};
      ADDR_THR_SCALE:      read_data = thr_scale_q;
      ADDR_AMP_MIN:        read_data = {4'd0, amp_min_q};
      ADDR_WEIGHT_LO:      read_data = weight_lo_q;
      ADDR_WEIGHT_HI:      read_data = weight_hi_q;
      ADDR_MIN_SUPPORT:    read_data = {7'd0, min_support_q};
      ADDR_DET_FLOOR:      read_data = det_floor_q;
      ADDR_DECISION:       read_data = {8'd0, decision_q};
      ADDR_STATUS:         read_data = {11'd0, input_blocked, scan_mode, bist_busy, flush_active, frame_active};
      ADDR_OVERRUN_COUNT:  read_data = overrun_count_q;
      ADDR_MARKER_ERRORS:  read_data = marker_errors_q;
      ADDR_FRAME_COUNT:    read_data = frame_count_q;
      ADDR_BIST_CTRL:      read_data = {8'd0, bist_mask_q, 4'd0};
      ADDR_BIST_STATUS:    read_data = {13'd0, bist_fail, bist_done, bist_busy};
      ADDR_BIST_FAIL:      read_data = bist_fail_mask;
      ADDR_BIST_FAIL_ADDR: read_data = bist_fail_address;
      ADDR_TEST_CTRL:      read_data = {15'd0, scan_mode};
      ADDR_SCAN_IN:        read_data = scan_in_word;
      ADDR_SCAN_OUT:       read_data = scan_out_word;
      default:             read_data = 16'd0;
    endcase
  end

endmodule
