// ----------------------------------------------------------------------------
// fpf_input.sv  Input register, frame control and threshold
// ----------------------------------------------------------------------------

module fpf_input #(
  parameter int NUM_ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_in_valid,
  input  logic [13:0] pix_in_depth,
  input  logic [11:0] pix_in_amp,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic        pix_in_eol,
  input  logic        pix_in_eof,

  input  logic [10:0] cfg_line_width,
  input  logic [15:0] cfg_thr_scale,
  input  logic [11:0] cfg_amp_min,
  input  logic        input_hold,

  output logic        frame_active,
  output logic        flush_active,
  output logic        input_blocked,
  output logic        overrun_pulse,
  output logic        marker_error_pulse,
  output logic        frame_done_pulse,

  // Line buffer read, cycle E+2
  output logic        read_valid,
  output logic        read_parity,
  output logic [8:0]  read_address,

  // Line buffer write, cycle E+3 (threshold from logic in E+3)
  output logic        write_valid,
  output logic [1:0]  write_slot,
  output logic        write_parity,
  output logic [8:0]  write_address,
  output logic [15:0] event_depth_word,
  output logic [15:0] event_threshold,

  // Window event, cycle E+3
  output logic        column_valid,
  output logic [1:0]  column_op,
  output logic        column_parity,
  output logic [2:0]  column_seq,
  output logic [4:0]  column_rows,
  output logic        handoff_valid,
  output logic        handoff_move,
  output logic        handoff_nofit,
  output logic [3:0]  handoff_markers
);

  localparam int         SPACING      = 48 / NUM_ENGINES;
  localparam logic [5:0] SPACING_LAST = 6'(SPACING - 1);

  localparam logic [1:0] OP_HEAD0 = 2'd0;
  localparam logic [1:0] OP_HEAD1 = 2'd1;
  localparam logic [1:0] OP_LOAD  = 2'd2;
  localparam logic [1:0] OP_SHIFT = 2'd3;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        in_valid_q;
  logic [13:0] in_depth_q;
  logic [11:0] in_amp_q;
  logic        in_sof_q;
  logic        in_sol_q;
  logic        in_eol_q;
  logic        in_eof_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_depth_q <= '0;
      in_amp_q   <= '0;
      in_sof_q   <= 1'b0;
      in_sol_q   <= 1'b0;
      in_eol_q   <= 1'b0;
      in_eof_q   <= 1'b0;
    end else begin
      in_valid_q <= pix_in_valid;
      in_depth_q <= pix_in_depth;
      in_amp_q   <= pix_in_amp;
      in_sof_q   <= pix_in_sof;
      in_sol_q   <= pix_in_sol;
      in_eol_q   <= pix_in_eol;
      in_eof_q   <= pix_in_eof;
    end
  end

  // --------------------------------------------------------------------------
  // Spacing
  // --------------------------------------------------------------------------
  // Counts the cycles since the last valid pixel of any kind, including
  // pixels that are dropped or ignored.
  logic [5:0] gap_q;
  logic       spacing_short;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q <= 6'(SPACING);
    end else if (in_valid_q) begin
      gap_q <= 6'd1;
    end else if (gap_q != 6'(SPACING)) begin
      gap_q <= gap_q + 6'd1;
    end
  end

  assign spacing_short = gap_q != 6'(SPACING);

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------
  logic       frame_active_q;
  logic       blocked_q;
  logic [9:0] line_last_q;
  logic [9:0] pixel_col_q;
  logic [2:0] pixel_row_q;
  logic [2:0] pixel_seq_q;
  logic       flush_active_q;

  logic pixel_taken;
  logic pixel_event;
  logic pixel_dropped;
  logic frame_start;
  logic col_first;
  logic col_last;
  logic row_low;
  logic eof_accepted;
  logic marker_error;
  logic pixel_overrun;

  assign pixel_taken   = in_valid_q & ~input_hold;
  assign frame_start   = pixel_taken & ~frame_active_q & in_sof_q;
  assign pixel_dropped = pixel_taken & ~frame_active_q & ~in_sof_q;
  assign pixel_event   = pixel_taken & (frame_active_q | in_sof_q);

  assign col_first = pixel_col_q == 10'd0;
  assign col_last  = pixel_col_q == line_last_q;
  assign row_low   = pixel_row_q < 3'd2;

  assign eof_accepted  = pixel_event & in_eof_q & col_last & ~row_low;
  assign pixel_overrun = pixel_event & spacing_short;

  assign marker_error = pixel_dropped
                      | (pixel_event & ((in_sof_q & frame_active_q)
                                        | (in_sol_q != col_first)
                                        | (in_eol_q != col_last)
                                        | (in_eof_q & ~eof_accepted)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active_q <= 1'b0;
      blocked_q      <= 1'b0;
      line_last_q    <= 10'd639;
      pixel_col_q    <= '0;
      pixel_row_q    <= '0;
      pixel_seq_q    <= '0;
    end else if (input_hold) begin
      // An abandoned partial row gets a fresh sequence number so that its
      // words cannot pass the tag check of the next frame's row 0.
      frame_active_q <= 1'b0;
      blocked_q      <= 1'b1;
      pixel_col_q    <= '0;
      pixel_row_q    <= '0;
      if (!col_first) begin
        pixel_seq_q <= pixel_seq_q + 3'd1;
      end
    end else if (pixel_event) begin
      if (frame_start) begin
        frame_active_q <= 1'b1;
        blocked_q      <= 1'b0;
        if (!flush_active_q) begin
          line_last_q <= 10'(cfg_line_width - 11'd1);
        end
      end
      if (col_last) begin
        pixel_col_q <= '0;
        pixel_seq_q <= pixel_seq_q + 3'd1;
        if (pixel_row_q != 3'd4) begin
          pixel_row_q <= pixel_row_q + 3'd1;
        end
      end else begin
        pixel_col_q <= pixel_col_q + 10'd1;
      end
      if (eof_accepted) begin
        frame_active_q <= 1'b0;
        pixel_row_q    <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flush schedule
  // --------------------------------------------------------------------------
  logic [5:0] flush_wait_q;
  logic [9:0] flush_col_q;
  logic [1:0] flush_row_q;
  logic [2:0] flush_seq_q;
  logic       flush_short_q;

  logic flush_fire;
  logic flush_col_last;
  logic flush_end;

  assign flush_fire     = flush_active_q & (flush_wait_q == 6'd0) & ~input_hold;
  assign flush_col_last = flush_col_q == line_last_q;
  assign flush_end      = (flush_row_q == 2'd2) & (flush_col_q == 10'd1);

  // A new eof restarts the schedule, and the rest of an older flush is
  // dropped. That can only happen when overruns shortened the new frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active_q <= 1'b0;
      flush_wait_q   <= '0;
      flush_col_q    <= '0;
      flush_row_q    <= '0;
      flush_seq_q    <= '0;
      flush_short_q  <= 1'b0;
    end else if (input_hold) begin
      flush_active_q <= 1'b0;
    end else if (eof_accepted) begin
      flush_active_q <= 1'b1;
      flush_wait_q   <= SPACING_LAST;
      flush_col_q    <= '0;
      flush_row_q    <= '0;
      flush_seq_q    <= pixel_seq_q + 3'd1;
      flush_short_q  <= pixel_row_q == 3'd2;
    end else if (flush_active_q) begin
      if (flush_wait_q != 6'd0) begin
        flush_wait_q <= flush_wait_q - 6'd1;
      end else begin
        flush_wait_q <= SPACING_LAST;
        if (flush_end) begin
          flush_active_q <= 1'b0;
        end
        if (flush_col_last) begin
          flush_col_q <= '0;
          flush_row_q <= flush_row_q + 2'd1;
          flush_seq_q <= flush_seq_q + 3'd1;
        end else begin
          flush_col_q <= flush_col_q + 10'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event kinds
  // --------------------------------------------------------------------------
  logic [1:0] pixel_op;
  logic       pixel_has_op;
  logic       pixel_completes;
  logic       pixel_move;
  logic [4:0] pixel_rows;
  logic [3:0] pixel_markers;

  logic [1:0] flush_op;
  logic       flush_has_op;
  logic       flush_move;
  logic [4:0] flush_rows;
  logic [3:0] flush_markers;

  // Column operation by column
  function automatic logic [1:0] column_kind(input logic [9:0] col);
    case (col)
      10'd0:   column_kind = OP_HEAD0;
      10'd1:   column_kind = OP_HEAD1;
      10'd2:   column_kind = OP_LOAD;
      default: column_kind = OP_SHIFT;
    endcase
  endfunction

  // Pixel event
  assign pixel_op        = column_kind(pixel_col_q);
  assign pixel_has_op    = ~row_low;
  assign pixel_completes = ~row_low & ((pixel_col_q > 10'd1) | (pixel_row_q != 3'd2));
  assign pixel_move      = pixel_col_q < 10'd2;

  always_comb begin
    case (pixel_row_q)
      3'd2:    pixel_rows = 5'b11100;
      3'd3:    pixel_rows = 5'b11110;
      default: pixel_rows = 5'b11111;
    endcase
    if (spacing_short) begin
      pixel_rows = 5'b00000;
    end
  end

  assign pixel_markers = {(pixel_row_q == 3'd2) & (pixel_col_q == 10'd2),
                          pixel_col_q == 10'd2,
                          pixel_col_q == 10'd1,
                          1'b0};

  // Flush event
  assign flush_op     = column_kind(flush_col_q);
  assign flush_has_op = flush_row_q != 2'd2;
  assign flush_move   = flush_col_q < 10'd2;

  always_comb begin
    if (flush_row_q == 2'd0) begin
      flush_rows = flush_short_q ? 5'b01110 : 5'b01111;
    end else begin
      flush_rows = 5'b00111;
    end
  end

  assign flush_markers = {1'b0,
                          flush_col_q == 10'd2,
                          flush_col_q == 10'd1,
                          (flush_row_q == 2'd2) & (flush_col_q == 10'd1)};

  // --------------------------------------------------------------------------
  // Event merge
  // --------------------------------------------------------------------------
  // A flush event and a next-frame pixel use different resources with
  // legal input. When overruns let the new frame catch up, the flush keeps
  // the window and the pixel event is lost without any access.
  logic pixel_lost;
  logic pixel_live;
  logic column_from_flush;
  logic column_from_pixel;
  logic handoff_from_pixel;
  logic any_column;
  logic any_read;
  logic any_write;
  logic any_handoff;

  assign pixel_lost = flush_fire & pixel_event
                    & ((flush_has_op & pixel_has_op) | pixel_completes);
  assign pixel_live = pixel_event & ~pixel_lost;

  assign column_from_flush  = flush_fire & flush_has_op;
  assign column_from_pixel  = pixel_live & pixel_has_op;
  assign handoff_from_pixel = pixel_live & pixel_completes;

  assign any_column  = column_from_flush | column_from_pixel;
  assign any_read    = column_from_flush | (column_from_pixel & ~spacing_short);
  assign any_write   = pixel_live & ~spacing_short;
  assign any_handoff = flush_fire | handoff_from_pixel;

  logic [9:0] event_col;
  logic [1:0] event_op;
  logic [2:0] event_seq;
  logic [4:0] event_rows;
  logic       event_move;
  logic [3:0] event_markers;

  assign event_col  = column_from_flush ? flush_col_q : pixel_col_q;
  assign event_op   = column_from_flush ? flush_op : pixel_op;
  assign event_seq  = column_from_flush ? flush_seq_q : pixel_seq_q;
  assign event_rows = column_from_flush ? flush_rows : pixel_rows;

  assign event_move    = flush_fire ? flush_move : pixel_move;
  assign event_markers = flush_fire ? flush_markers : pixel_markers;

  // --------------------------------------------------------------------------
  // Validity and reciprocal
  // --------------------------------------------------------------------------
  logic        depth_valid;
  logic [11:0] amp_clamped;
  logic [3:0]  exponent;
  logic [4:0]  fraction;
  logic [14:0] table_value;
  logic [14:0] reciprocal;

  assign depth_valid = (in_depth_q != 14'd0) & (in_amp_q >= cfg_amp_min);
  assign amp_clamped = (in_amp_q == 12'd0) ? 12'd1 : in_amp_q;

  // Leading one
  always_comb begin
    exponent = 4'd0;
    for (int bit_index = 1; bit_index < 12; bit_index++) begin
      if (amp_clamped[bit_index]) begin
        exponent = 4'(bit_index);
      end
    end
  end

  assign fraction = 5'((amp_clamped << (4'd11 - exponent)) >> 6);

  // Reciprocal table, floor(2^21 / (65 + 2 f))
  always_comb begin
    case (fraction)
      5'd0:    table_value = 15'd32263;
      5'd1:    table_value = 15'd31300;
      5'd2:    table_value = 15'd30393;
      5'd3:    table_value = 15'd29537;
      5'd4:    table_value = 15'd28728;
      5'd5:    table_value = 15'd27962;
      5'd6:    table_value = 15'd27235;
      5'd7:    table_value = 15'd26546;
      5'd8:    table_value = 15'd25890;
      5'd9:    table_value = 15'd25266;
      5'd10:   table_value = 15'd24672;
      5'd11:   table_value = 15'd24105;
      5'd12:   table_value = 15'd23563;
      5'd13:   table_value = 15'd23045;
      5'd14:   table_value = 15'd22550;
      5'd15:   table_value = 15'd22075;
      5'd16:   table_value = 15'd21620;
      5'd17:   table_value = 15'd21183;
      5'd18:   table_value = 15'd20763;
      5'd19:   table_value = 15'd20360;
      5'd20:   table_value = 15'd19972;
      5'd21:   table_value = 15'd19599;
      5'd22:   table_value = 15'd19239;
      5'd23:   table_value = 15'd18893;
      5'd24:   table_value = 15'd18558;
      5'd25:   table_value = 15'd18236;
      5'd26:   table_value = 15'd17924;
      5'd27:   table_value = 15'd17623;
      5'd28:   table_value = 15'd17331;
      5'd29:   table_value = 15'd17050;
      5'd30:   table_value = 15'd16777;
      default: table_value = 15'd16513;
    endcase
  end

  assign reciprocal = table_value >> exponent;

  // --------------------------------------------------------------------------
  // Event record, cycle E+2
  // --------------------------------------------------------------------------
  logic        write_valid_q2;
  logic [1:0]  write_slot_q2;
  logic        write_parity_q2;
  logic [8:0]  write_address_q2;
  logic [15:0] depth_word_q2;
  logic [14:0] reciprocal_q2;
  logic        column_valid_q2;
  logic [1:0]  column_op_q2;
  logic        column_parity_q2;
  logic [2:0]  column_seq_q2;
  logic [4:0]  column_rows_q2;
  logic        handoff_valid_q2;
  logic        handoff_move_q2;
  logic        handoff_nofit_q2;
  logic [3:0]  handoff_markers_q2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid         <= 1'b0;
      read_parity        <= 1'b0;
      read_address       <= '0;
      write_valid_q2     <= 1'b0;
      write_slot_q2      <= '0;
      write_parity_q2    <= 1'b0;
      write_address_q2   <= '0;
      depth_word_q2      <= '0;
      reciprocal_q2      <= '0;
      column_valid_q2    <= 1'b0;
      column_op_q2       <= '0;
      column_parity_q2   <= 1'b0;
      column_seq_q2      <= '0;
      column_rows_q2     <= '0;
      handoff_valid_q2   <= 1'b0;
      handoff_move_q2    <= 1'b0;
      handoff_nofit_q2   <= 1'b0;
      handoff_markers_q2 <= '0;
    end else begin
      read_valid         <= any_read;
      read_parity        <= event_col[0];
      read_address       <= event_col[9:1];
      write_valid_q2     <= any_write;
      write_slot_q2      <= pixel_seq_q[1:0];
      write_parity_q2    <= pixel_col_q[0];
      write_address_q2   <= pixel_col_q[9:1];
      depth_word_q2      <= {pixel_seq_q[2], depth_valid, in_depth_q};
      reciprocal_q2      <= reciprocal;
      column_valid_q2    <= any_column;
      column_op_q2       <= event_op;
      column_parity_q2   <= event_col[0];
      column_seq_q2      <= event_seq;
      column_rows_q2     <= event_rows;
      handoff_valid_q2   <= any_handoff;
      handoff_move_q2    <= event_move;
      handoff_nofit_q2   <= ~flush_fire & spacing_short;
      handoff_markers_q2 <= event_markers;
    end
  end

  // --------------------------------------------------------------------------
  // Threshold product
  // --------------------------------------------------------------------------
  // The product takes two cycles: two partial products by the bytes of the
  // scale in E+2, and their sum with the clamp in E+3, straight into the
  // write data and column registers. The scale is copied next to the
  // multiplier because the path from the register file is long.
  logic [15:0] thr_scale_q;
  logic [22:0] partial_low_q3;
  logic [22:0] partial_high_q3;
  logic [18:0] scaled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_scale_q     <= '0;
      partial_low_q3  <= '0;
      partial_high_q3 <= '0;
    end else begin
      thr_scale_q     <= cfg_thr_scale;
      partial_low_q3  <= 23'(reciprocal_q2) * 23'(thr_scale_q[7:0]);
      partial_high_q3 <= 23'(reciprocal_q2) * 23'(thr_scale_q[15:8]);
    end
  end

  assign scaled          = 19'(((31'(partial_high_q3) << 8) + 31'(partial_low_q3)) >> 12);
  assign event_threshold = (scaled[18:16] != 3'd0) ? 16'hFFFF : scaled[15:0];

  // --------------------------------------------------------------------------
  // Write request and window event, cycle E+3
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid      <= 1'b0;
      write_slot       <= '0;
      write_parity     <= 1'b0;
      write_address    <= '0;
      event_depth_word <= '0;
      column_valid     <= 1'b0;
      column_op        <= '0;
      column_parity    <= 1'b0;
      column_seq       <= '0;
      column_rows      <= '0;
      handoff_valid    <= 1'b0;
      handoff_move     <= 1'b0;
      handoff_nofit    <= 1'b0;
      handoff_markers  <= '0;
    end else begin
      write_valid      <= write_valid_q2;
      write_slot       <= write_slot_q2;
      write_parity     <= write_parity_q2;
      write_address    <= write_address_q2;
      event_depth_word <= depth_word_q2;
      column_valid     <= column_valid_q2;
      column_op        <= column_op_q2;
      column_parity    <= column_parity_q2;
      column_seq       <= column_seq_q2;
      column_rows      <= column_rows_q2;
      handoff_valid    <= handoff_valid_q2;
      handoff_move     <= handoff_move_q2;
      handoff_nofit    <= handoff_nofit_q2;
      handoff_markers  <= handoff_markers_q2;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic overrun_pulse_q;
  logic marker_error_pulse_q;
  logic frame_done_pulse_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_pulse_q      <= 1'b0;
      marker_error_pulse_q <= 1'b0;
      frame_done_pulse_q   <= 1'b0;
    end else begin
      overrun_pulse_q      <= pixel_overrun;
      marker_error_pulse_q <= marker_error;
      frame_done_pulse_q   <= eof_accepted;
    end
  end

  assign frame_active       = frame_active_q;
  assign flush_active       = flush_active_q;
  assign input_blocked      = blocked_q;
  assign overrun_pulse      = overrun_pulse_q;
  assign marker_error_pulse = marker_error_pulse_q;
  assign frame_done_pulse   = frame_done_pulse_q;

endmodule
