// ----------------------------------------------------------------------------
// stale_word.sv  Line word taken as valid belongs to its row
// ----------------------------------------------------------------------------

`ifndef ROW_BITS
`define ROW_BITS 5
`endif

module stale_word (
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
  input  logic [11:0] cfg_amp_min,
  input  logic        input_hold
);

  localparam int ROW_BITS = `ROW_BITS;

  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;

  // ------------------------------------------------------------------ design
  logic        read_valid;
  logic        read_cancel;
  logic        read_parity;
  logic [8:0]  read_address;
  logic        write_valid;
  logic [1:0]  write_slot;
  logic        write_parity;
  logic [8:0]  write_address;
  logic [15:0] event_depth_word;
  logic [15:0] event_threshold;
  logic        column_valid;
  logic [1:0]  column_op;
  logic        column_parity;
  logic [2:0]  column_seq;
  logic [4:0]  column_rows;
  logic        handoff_valid;
  logic        handoff_move;
  logic        handoff_nofit;
  logic [3:0]  handoff_markers;

  logic [15:0][15:0] sram_capture;

  fpf_input #(.NUM_ENGINES(3)) u_input (
    .clk(clk), .rst_n(rst_n), .pix_in_valid(pix_in_valid), .pix_in_depth(pix_in_depth),
    .pix_in_amp(pix_in_amp), .pix_in_sof(pix_in_sof), .pix_in_sol(pix_in_sol), .pix_in_eol(pix_in_eol),
    .pix_in_eof(pix_in_eof), .cfg_line_width(cfg_line_width), .cfg_thr_scale(16'd0),
    .cfg_amp_min(cfg_amp_min), .input_hold(input_hold), .frame_active(), .flush_active(),
    .input_blocked(), .overrun_pulse(), .marker_error_pulse(), .frame_done_pulse(),
`ifndef RELEASE_20
    .read_cancel(read_cancel),
`endif
    .read_valid(read_valid), .read_parity(read_parity), .read_address(read_address),
    .write_valid(write_valid), .write_slot(write_slot), .write_parity(write_parity),
    .write_address(write_address), .event_depth_word(event_depth_word), .event_threshold(event_threshold),
    .column_valid(column_valid), .column_op(column_op), .column_parity(column_parity),
    .column_seq(column_seq), .column_rows(column_rows), .handoff_valid(handoff_valid),
    .handoff_move(handoff_move), .handoff_nofit(handoff_nofit), .handoff_markers(handoff_markers)
  );

  fpf_linebuf u_linebuf (
    .clk(clk), .sram_clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .sram_hold(1'b0),
`ifndef RELEASE_20
    .read_cancel(read_cancel),
`endif
    .read_valid(read_valid), .read_parity(read_parity), .read_address(read_address),
    .write_valid(write_valid), .write_slot(write_slot), .write_parity(write_parity),
    .write_address(write_address), .write_depth_word(event_depth_word), .write_threshold(event_threshold),
    .bist_en(16'd0), .bist_men(16'd0), .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr(9'd0),
    .bist_din(16'd0), .sram_capture(sram_capture)
  );

  fpf_window #(.NUM_ENGINES(3)) u_window (
    .clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .column_valid(column_valid), .column_op(column_op),
    .column_parity(column_parity), .column_seq(column_seq), .column_rows(column_rows),
    .event_depth_word(event_depth_word), .event_threshold(event_threshold),
    .handoff_valid(handoff_valid), .handoff_move(handoff_move), .handoff_nofit(handoff_nofit),
    .handoff_markers(handoff_markers), .sram_capture(sram_capture), .win_valid(), .win_points(),
    .win_markers(), .nofit_valid(), .nofit_markers()
  );

  // ------------------------------------------------------------------ inputs
  // Every input is free after the first cycle's reset. The register clamps
  // the line width to 8..1024.
  always @(*) begin
    if (!started)
      assume (!rst_n);
    assume (cfg_line_width >= 11'd8 && cfg_line_width <= 11'd1024);
  end

  // The tasks that must fail only have to find a trace. Reset once and
  // rows of eight pixels keep their search short.
`ifdef SHORT_TRACE
  always @(*) begin
    if (started)
      assume (rst_n);
    assume (cfg_line_width == 11'd8);
  end
`endif

  // ------------------------------------------------------------------ watched column
  // One free column of each depth macro is kept exactly, the same in every
  // slot.
  logic [9:0] watch_column;

  always @(posedge clk)
    watch_column <= watch_column;

  always @(*) begin
    assume (u_linebuf.g_slot[0].g_bank[0].u_depth.watch_address == watch_column[9:1]);
    assume (u_linebuf.g_slot[0].g_bank[1].u_depth.watch_address == watch_column[9:1]);
    assume (u_linebuf.g_slot[1].g_bank[0].u_depth.watch_address == watch_column[9:1]);
    assume (u_linebuf.g_slot[1].g_bank[1].u_depth.watch_address == watch_column[9:1]);
    assume (u_linebuf.g_slot[2].g_bank[0].u_depth.watch_address == watch_column[9:1]);
    assume (u_linebuf.g_slot[2].g_bank[1].u_depth.watch_address == watch_column[9:1]);
    assume (u_linebuf.g_slot[3].g_bank[0].u_depth.watch_address == watch_column[9:1]);
    assume (u_linebuf.g_slot[3].g_bank[1].u_depth.watch_address == watch_column[9:1]);
  end

  // ------------------------------------------------------------------ row numbers
  // Each row gets a number that steps with line_seq and also across a
  // reset, which sets line_seq back to 0. The pixel's depth carries into the
  // word its row's number, whether it is a live pixel (neither an overrun
  // nor lost), whether its column is the watched one, and bit 13 set. Depth
  // reaches no control signal, and the valid bit stays free through the
  // amplitude.
  logic [ROW_BITS-1:0] row_q = '0;
  logic [2:0]          seq_last_q = '0;
  logic [ROW_BITS-1:0] row_now;

  assign row_now = row_q + ROW_BITS'(u_input.pixel_seq_q != seq_last_q);

  always @(posedge clk) begin
    row_q      <= row_now;
    seq_last_q <= u_input.pixel_seq_q;
  end

  always @(*)
    if (u_input.in_valid_q)
      assume (u_input.in_depth_q[13]
              && u_input.in_depth_q[12] == !(u_input.spacing_short || u_input.pixel_lost)
              && u_input.in_depth_q[11] == (u_input.pixel_col_q == watch_column)
              && u_input.in_depth_q[ROW_BITS-1:0] == row_now);

  // A flush's rows follow the frame's last row.
  logic [ROW_BITS-1:0] flush_row_q = '0;
  logic [2:0]          flush_seq_last_q = '0;
  logic                eof_q = 1'b0;
  logic [ROW_BITS-1:0] flush_row_now;

  assign flush_row_now = eof_q ? row_now : flush_row_q + ROW_BITS'(u_input.flush_seq_q != flush_seq_last_q);

  always @(posedge clk) begin
    flush_row_q      <= flush_row_now;
    flush_seq_last_q <= u_input.flush_seq_q;
    eof_q            <= rst_n && u_input.eof_accepted;
  end

  // Event row and watched column, E+1 to E+5
  logic [ROW_BITS-1:0] event_row;
  logic [3:0][ROW_BITS-1:0] event_row_q;
  logic [3:0]               watched_q;

  assign event_row = u_input.column_from_flush ? flush_row_now : row_now;

  always @(posedge clk) begin
    event_row_q <= {event_row_q[2:0], event_row};
    watched_q   <= {watched_q[2:0], u_input.event_col == watch_column};
  end

  // ------------------------------------------------------------------ exceptions
  // For the release 2.0 task, overran_q[n] is set when row n (modulo 16) left
  // the watched column unwritten by an overrun or lost pixel (interface
  // specification, section 4.2). A read for row q is one of the two-overrun
  // cases when rows q and q - 4 both did.
  logic [15:0] overran_q = '0;

  always @(posedge clk) begin
    if (row_now != row_q)
      overran_q[row_now[3:0]] <= 1'b0;
    if (u_input.pixel_event && (u_input.pixel_lost || u_input.spacing_short)
        && u_input.pixel_col_q == watch_column)
      overran_q[row_now[3:0]] <= 1'b1;
  end

  // ------------------------------------------------------------------ reused line_seq
  // After overruns the next frame can run ahead of the flush until a row of
  // it takes the line_seq value, slot and tag of a row that the flush still
  // reads. For the task that leaves this out, reused_q marks a read, by its
  // row k, made in E+3 when row q + 8 had already begun.
  logic [3:0] reused;
  logic [1:0][3:0] reused_q;

  always @(*)
    for (int k = 0; k < 4; k++)
      reused[k] = ROW_BITS'(row_now - (event_row_q[1] - ROW_BITS'(4) + ROW_BITS'(k))) >= ROW_BITS'(8);

  always @(posedge clk)
    reused_q <= {reused_q[0], reused};

  // ------------------------------------------------------------------ property
  // Row k of the column is row r - 4 + k of the event's row r. A word taken
  // as valid must be the watched column's, written since the last reset by
  // a live pixel of that row.
  logic [3:0] taken;
  logic [3:0] own_row;
  logic [3:0] excepted;

  always @(*) begin
    for (int k = 0; k < 4; k++) begin
      logic [ROW_BITS-1:0] reader;

      reader      = event_row_q[3] - ROW_BITS'(4) + ROW_BITS'(k);
      taken[k]    = u_window.column_valid_q5 && watched_q[3] && u_window.column[k][30];
      own_row[k]  = u_window.column[k][29] && u_window.column[k][28] && u_window.column[k][27]
                    && u_window.column[k][16 +: ROW_BITS] == reader;
      excepted[k] = !u_window.column[k][29] || (overran_q[reader[3:0]] && overran_q[4'(reader[3:0] - 4'd4)]);
    end
  end

  always @(*) begin
    if (started && rst_n) begin
`ifdef EXCEPTIONS
      assert (!(taken[0] && !excepted[0]) || own_row[0]);
      assert (!(taken[1] && !excepted[1]) || own_row[1]);
      assert (!(taken[2] && !excepted[2]) || own_row[2]);
      assert (!(taken[3] && !excepted[3]) || own_row[3]);
`elsif REUSED_EXCLUDED
      assert (!(taken[0] && !reused_q[1][0]) || own_row[0]);
      assert (!(taken[1] && !reused_q[1][1]) || own_row[1]);
      assert (!(taken[2] && !reused_q[1][2]) || own_row[2]);
      assert (!(taken[3] && !reused_q[1][3]) || own_row[3]);
`else
      assert (!taken[0] || own_row[0]);
      assert (!taken[1] || own_row[1]);
      assert (!taken[2] || own_row[2]);
      assert (!taken[3] || own_row[3]);
`endif
    end
  end

endmodule
