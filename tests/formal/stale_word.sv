// ----------------------------------------------------------------------------
// stale_word.sv  Line word taken as valid belongs to its row
// ----------------------------------------------------------------------------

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

  // The overlap task only has to show the overlap. Without holds and with
  // column 3 watched, its trace is 93 cycles long.
`ifdef OVERLAP
  always @(*) begin
    assume (!input_hold);
    assume (watch_column == 10'd3);
  end
`endif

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

  // ------------------------------------------------------------------ pixel marks
  // The pixel's depth carries into the word bit 13 set, whether it is a
  // live pixel (neither an overrun nor lost), whether its column is the
  // watched one, and the frame end parity at the pixel. Depth reaches no
  // control signal, and the valid bit stays free through the amplitude.
  logic end_parity_q = 1'b0;

  always @(posedge clk)
    end_parity_q <= end_parity_q ^ (rst_n && u_input.eof_accepted);

  always @(*)
    if (u_input.in_valid_q)
      assume (u_input.in_depth_q[13]
              && u_input.in_depth_q[12] == !(u_input.spacing_short || u_input.pixel_lost)
              && u_input.in_depth_q[11] == (u_input.pixel_col_q == watch_column)
              && u_input.in_depth_q[10] == end_parity_q);

  // ------------------------------------------------------------------ slot words
  // The watched word of each slot is the one in the bank of the watched
  // column. held_tag is its line_seq bit 2, so a slot word belongs to the
  // line_seq class {tag, slot}.
  logic [3:0]       write_watched;
  logic             write_end_parity;
  logic [3:0][15:0] held_word;
  logic [3:0]       held_written;
  logic [3:0]       held_tag;

  always @(*) begin
    if (watch_column[0]) begin
      write_watched[0] = u_linebuf.g_slot[0].g_bank[1].u_depth.watch_write;
      write_watched[1] = u_linebuf.g_slot[1].g_bank[1].u_depth.watch_write;
      write_watched[2] = u_linebuf.g_slot[2].g_bank[1].u_depth.watch_write;
      write_watched[3] = u_linebuf.g_slot[3].g_bank[1].u_depth.watch_write;
      held_word[0]     = u_linebuf.g_slot[0].g_bank[1].u_depth.word;
      held_word[1]     = u_linebuf.g_slot[1].g_bank[1].u_depth.word;
      held_word[2]     = u_linebuf.g_slot[2].g_bank[1].u_depth.word;
      held_word[3]     = u_linebuf.g_slot[3].g_bank[1].u_depth.word;
      held_written[0]  = u_linebuf.g_slot[0].g_bank[1].u_depth.written_q;
      held_written[1]  = u_linebuf.g_slot[1].g_bank[1].u_depth.written_q;
      held_written[2]  = u_linebuf.g_slot[2].g_bank[1].u_depth.written_q;
      held_written[3]  = u_linebuf.g_slot[3].g_bank[1].u_depth.written_q;
    end else begin
      write_watched[0] = u_linebuf.g_slot[0].g_bank[0].u_depth.watch_write;
      write_watched[1] = u_linebuf.g_slot[1].g_bank[0].u_depth.watch_write;
      write_watched[2] = u_linebuf.g_slot[2].g_bank[0].u_depth.watch_write;
      write_watched[3] = u_linebuf.g_slot[3].g_bank[0].u_depth.watch_write;
      held_word[0]     = u_linebuf.g_slot[0].g_bank[0].u_depth.word;
      held_word[1]     = u_linebuf.g_slot[1].g_bank[0].u_depth.word;
      held_word[2]     = u_linebuf.g_slot[2].g_bank[0].u_depth.word;
      held_word[3]     = u_linebuf.g_slot[3].g_bank[0].u_depth.word;
      held_written[0]  = u_linebuf.g_slot[0].g_bank[0].u_depth.written_q;
      held_written[1]  = u_linebuf.g_slot[1].g_bank[0].u_depth.written_q;
      held_written[2]  = u_linebuf.g_slot[2].g_bank[0].u_depth.written_q;
      held_written[3]  = u_linebuf.g_slot[3].g_bank[0].u_depth.written_q;
    end
    for (int slot = 0; slot < 4; slot++)
      held_tag[slot] = held_word[slot][15];
    write_end_parity = u_linebuf.data_q[0][10];
  end

  // ------------------------------------------------------------------ word ghosts
  // For each slot word, set when it is written and kept as follows:
  //   newest     written by the newest row of its line_seq class
  //   at_end     written by the row of its class that was newest at the
  //              last accepted eof
  //   next       written by a pixel after the last accepted eof, so by a
  //              row of the next frame
  // at_end_before and next_before hold the same for the eof before, for an
  // event that was made before an eof and reads after it. A row's first
  // cycle of its line_seq value makes the class's word no longer newest.
  logic [2:0] seq_last_q = '0;
  logic [3:0] newest_q = '0;
  logic [3:0] at_end_q = '0;
  logic [3:0] next_q = '0;
  logic [3:0] at_end_before_q = '0;
  logic [3:0] next_before_q = '0;
  logic       reused;

  assign reused = u_input.pixel_seq_q != seq_last_q;

  always @(posedge clk) begin
    seq_last_q <= u_input.pixel_seq_q;
    for (int slot = 0; slot < 4; slot++) begin
      logic newest;
      logic at_end;
      logic next;
      logic at_end_before;
      logic next_before;

      newest        = newest_q[slot];
      at_end        = at_end_q[slot];
      next          = next_q[slot];
      at_end_before = at_end_before_q[slot];
      next_before   = next_before_q[slot];

      if (write_watched[slot]) begin
        newest        = 1'b1;
        next          = write_end_parity == end_parity_q;
        at_end        = !next;
        next_before   = 1'b1;
        at_end_before = 1'b0;
      end

      if (u_input.eof_accepted) begin
        next_before   = next;
        at_end_before = at_end;
        next          = 1'b0;
        at_end        = newest;
      end

      if (reused && u_input.pixel_seq_q == {held_tag[slot], 2'(slot)})
        newest = 1'b0;

      if (!rst_n) begin
        newest        = 1'b0;
        at_end        = 1'b0;
        next          = 1'b0;
        at_end_before = 1'b0;
        next_before   = 1'b0;
      end

      newest_q[slot]        <= newest;
      at_end_q[slot]        <= at_end;
      next_q[slot]          <= next;
      at_end_before_q[slot] <= at_end_before;
      next_before_q[slot]   <= next_before;
    end
  end

  // ------------------------------------------------------------------ event pipe
  // The macros are read in E+3 and the column is judged in E+5. In E+3 the
  // ghosts of the four slots that the event reads are taken in row order,
  // for a flush event those of its own eof, and carried to E+5.
  logic [3:0]      watched_q;
  logic [3:0]      from_flush_q;
  logic [1:0]      event_parity_q;
  logic [3:0]      writer_read;
  logic [3:0]      next_read;
  logic [1:0][3:0] writer_q;
  logic [1:0][3:0] next_frame_q;

  always @(*)
    for (int k = 0; k < 4; k++) begin
      logic [1:0] slot;

      slot = u_input.column_seq[1:0] + 2'(k);
      if (!from_flush_q[1]) begin
        writer_read[k] = newest_q[slot];
        next_read[k]   = 1'b0;
      end else if (end_parity_q == event_parity_q[1]) begin
        writer_read[k] = at_end_q[slot];
        next_read[k]   = next_q[slot];
      end else begin
        writer_read[k] = at_end_before_q[slot];
        next_read[k]   = next_before_q[slot];
      end
    end

  always @(posedge clk) begin
    watched_q      <= {watched_q[2:0], u_input.event_col == watch_column};
    from_flush_q   <= {from_flush_q[2:0], u_input.column_from_flush};
    event_parity_q <= {event_parity_q[0], end_parity_q};
    writer_q       <= {writer_q[0], writer_read};
    next_frame_q   <= {next_frame_q[0], next_read};
  end

  // ------------------------------------------------------------------ released exceptions
  // For the release 2.0 task, overran_q[n] is set when row n (modulo 16) left
  // the watched column unwritten by an overrun or lost pixel (interface
  // specification, section 4.2). A read for row q is one of the two-overrun
  // cases when rows q and q - 4 both did. Row numbers step with line_seq
  // and also across a reset, and a flush's rows follow the frame's last row.
  logic [3:0] excepted;

`ifdef EXCEPTIONS
  logic [3:0]       row_q = '0;
  logic [3:0]       row_now;
  logic [3:0]       flush_row_q = '0;
  logic [2:0]       flush_seq_last_q = '0;
  logic             eof_q = 1'b0;
  logic [3:0]       flush_row_now;
  logic [3:0][3:0]  event_row_q;
  logic [15:0]      overran_q = '0;

  assign row_now       = row_q + 4'(reused);
  assign flush_row_now = eof_q ? row_now : flush_row_q + 4'(u_input.flush_seq_q != flush_seq_last_q);

  always @(posedge clk) begin
    row_q            <= row_now;
    flush_row_q      <= flush_row_now;
    flush_seq_last_q <= u_input.flush_seq_q;
    eof_q            <= rst_n && u_input.eof_accepted;
    event_row_q      <= {event_row_q[2:0], u_input.column_from_flush ? flush_row_now : row_now};
    if (reused)
      overran_q[row_now] <= 1'b0;
    if (u_input.pixel_event && (u_input.pixel_lost || u_input.spacing_short)
        && u_input.pixel_col_q == watch_column)
      overran_q[row_now] <= 1'b1;
  end

  always @(*)
    for (int k = 0; k < 4; k++) begin
      logic [3:0] reader;

      reader      = event_row_q[3] - 4'd4 + 4'(k);
      excepted[k] = !u_window.column[k][29] || (overran_q[reader] && overran_q[reader - 4'd4]);
    end
`else
  assign excepted = '0;
`endif

  // ------------------------------------------------------------------ property
  // Row k of the column is row r - 4 + k of the event's row r, the newest
  // row of its line_seq class for a pixel event, and the newest at the eof
  // for a flush event. A word taken as valid must be the watched column's,
  // written since the last reset by a live pixel of that row. A flush
  // event's word that the next frame wrote is the overlap of the
  // specification, section 5.3, and is left out unless OVERLAP is defined.
  logic [3:0] taken;
  logic [3:0] own_row;
  logic [3:0] left_out;

  always @(*)
    for (int k = 0; k < 4; k++) begin
      taken[k]   = u_window.column_valid_q5 && watched_q[3] && u_window.column[k][30];
      own_row[k] = writer_q[1][k] && u_window.column[k][29] && u_window.column[k][28] && u_window.column[k][27];
`ifdef OVERLAP
      left_out[k] = excepted[k];
`else
      left_out[k] = excepted[k] || next_frame_q[1][k];
`endif
    end

  always @(*) begin
    if (started && rst_n) begin
      assert (!taken[0] || left_out[0] || own_row[0]);
      assert (!taken[1] || left_out[1] || own_row[1]);
      assert (!taken[2] || left_out[2] || own_row[2]);
      assert (!taken[3] || left_out[3] || own_row[3]);
    end
  end

  // ------------------------------------------------------------------ lemmas
  // Invariants that make the property inductive in 20 steps. Every row of a
  // frame that covers the watched column writes it, so the slots of the rows
  // finished in this frame, and at a flush those finished before its eof,
  // hold the newest word of their row. A write reaches its macro at most
  // four cycles after its pixel, and the lemmas allow it five.
`ifdef LEMMAS
  logic [4:0][3:0] recent_write_q;
  logic [3:0]      recent_write;

  always @(posedge clk) begin
    recent_write_q[0] <= '0;
    if (u_input.pixel_event && u_input.pixel_col_q == watch_column)
      recent_write_q[0][u_input.pixel_seq_q[1:0]] <= 1'b1;
    for (int age = 1; age < 5; age++)
      recent_write_q[age] <= recent_write_q[age - 1];
  end

  always @(*) begin
    recent_write = '0;
    for (int age = 0; age < 5; age++)
      recent_write = recent_write | recent_write_q[age];
  end

  logic       wide;
  logic [2:0] flush_first;

  assign wide        = {1'b0, watch_column} <= {1'b0, u_input.line_last_q};
  assign flush_first = u_input.flush_seq_q - 3'(u_input.flush_row_q);

  always @(*) begin
    if (started && rst_n) begin
      assert (u_input.pixel_row_q <= 3'd4);
      assert (u_input.gap_q >= 6'd1 && u_input.gap_q <= 6'd16);
      assert (u_input.flush_wait_q <= 6'd15);
      assert (u_input.flush_row_q <= 2'd2);
      assert (u_input.line_last_q >= 10'd7);
      assert (u_input.pixel_col_q <= u_input.line_last_q);
      assert (u_input.frame_active_q || (u_input.pixel_col_q == 10'd0 && u_input.pixel_row_q == 3'd0));
      assert (!u_input.flush_active_q || u_input.flush_col_q <= u_input.line_last_q);
      assert (!u_input.flush_active_q || u_input.flush_row_q != 2'd2 || u_input.flush_col_q <= 10'd1);
      for (int slot = 0; slot < 4; slot++) begin
        assert (!held_written[slot] || held_word[slot][11]);
        assert (!held_written[slot] || !held_word[slot][14] || held_word[slot][12]);
      end

      // rows finished in this frame
      for (int back = 0; back <= 4; back++) begin
        logic [2:0] row_class;
        logic [1:0] slot;

        row_class = u_input.pixel_seq_q - 3'(back);
        slot      = row_class[1:0];
        if (u_input.frame_active_q && wide
            && (back == 0 ? u_input.pixel_col_q > watch_column
                : back == 4 ? u_input.pixel_row_q == 3'd4 && u_input.pixel_col_q <= watch_column
                : back <= u_input.pixel_row_q))
          assert ((held_written[slot] && held_tag[slot] == row_class[2] && newest_q[slot])
                  || recent_write[slot]);
      end

      // rows finished before the flush's eof
      for (int back = 1; back <= 4; back++) begin
        logic [2:0] row_class;
        logic [1:0] slot;

        row_class = flush_first - 3'(back);
        slot      = row_class[1:0];
        if (u_input.flush_active_q && wide && (back < 4 || !u_input.flush_short_q))
          assert ((held_written[slot] && held_tag[slot] == row_class[2] && at_end_q[slot])
                  || next_q[slot] || recent_write[slot]);
      end
    end
  end
`endif

endmodule
