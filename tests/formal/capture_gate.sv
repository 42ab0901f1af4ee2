// ----------------------------------------------------------------------------
// capture_gate.sv  Capture registers with their gates always open
// ----------------------------------------------------------------------------

// A capture gate's test pin inverted or held at 1 opens the gate in every
// functional cycle, so the mutant's capture register takes the macro's
// output at every edge. Those registers are kept beside one line buffer
// and shown equal to the original's once the macro has been read. The
// check that must fail opens the gate one cycle after each read instead.
module capture_gate (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pix_in_valid,
  input  logic              pix_in_sof,
  input  logic              pix_in_sol,
  input  logic              pix_in_eol,
  input  logic              pix_in_eof,
  input  logic [10:0]       cfg_line_width,
  input  logic              bist_start,
  input  logic [3:0]        bist_slot_mask,
  input  logic [15:0][15:0] read_word
);

  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;

  // Outputs in scan mode are not specified, and leaving it resets every
  // register that a capture register reaches. The data inputs reach only
  // the depth word and the threshold (input_cones.ys), which no read
  // timing depends on, so they are held at 0.
  logic scan_mode;
  assign scan_mode = 1'b0;

  logic              read_valid;
  logic              read_parity;
  logic [8:0]        read_address;
  logic              write_valid;
  logic [1:0]        write_slot;
  logic              write_parity;
  logic [8:0]        write_address;
  logic [15:0]       event_depth_word;
  logic [15:0]       event_threshold;
  logic              column_valid;
  logic [1:0]        column_op;
  logic              column_parity;
  logic [2:0]        column_seq;
  logic [4:0]        column_rows;
  logic              handoff_valid;
  logic              handoff_move;
  logic              handoff_nofit;
  logic [3:0]        handoff_markers;
  logic [15:0]       bist_en;
  logic [15:0]       bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [8:0]        bist_addr;
  logic [15:0]       bist_din;
  logic              sram_hold;
  logic              bist_input_hold;
  logic [15:0][15:0] sram_capture;

  fpf_input u_input (
    .clk(clk), .rst_n(rst_n), .pix_in_valid(pix_in_valid), .pix_in_depth(14'd0), .pix_in_amp(12'd0),
    .pix_in_sof(pix_in_sof), .pix_in_sol(pix_in_sol), .pix_in_eol(pix_in_eol), .pix_in_eof(pix_in_eof),
    .cfg_line_width(cfg_line_width), .cfg_thr_scale(16'd0), .cfg_amp_min(12'd0),
    .input_hold(bist_input_hold | scan_mode),
    .frame_active(), .flush_active(), .input_blocked(), .overrun_pulse(), .marker_error_pulse(),
    .frame_done_pulse(), .read_valid(read_valid), .read_parity(read_parity), .read_address(read_address),
    .write_valid(write_valid), .write_slot(write_slot), .write_parity(write_parity),
    .write_address(write_address), .event_depth_word(event_depth_word), .event_threshold(event_threshold),
    .column_valid(column_valid), .column_op(column_op), .column_parity(column_parity),
    .column_seq(column_seq), .column_rows(column_rows), .handoff_valid(handoff_valid),
    .handoff_move(handoff_move), .handoff_nofit(handoff_nofit), .handoff_markers(handoff_markers)
  );

  fpf_bist u_bist (
    .clk(clk), .rst_n(rst_n), .bist_start(bist_start), .bist_slot_mask(bist_slot_mask),
    .scan_mode(scan_mode), .sram_capture(sram_capture), .bist_en(bist_en), .bist_men(bist_men),
    .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_addr(bist_addr), .bist_din(bist_din),
    .sram_hold(sram_hold), .input_hold(bist_input_hold), .bist_busy(), .bist_done(), .bist_fail(),
    .bist_fail_mask(), .bist_fail_address()
  );

  fpf_linebuf_word u_linebuf (
    .clk(clk), .sram_clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .sram_hold(sram_hold),
    .read_valid(read_valid), .read_parity(read_parity), .read_address(read_address),
    .write_valid(write_valid), .write_slot(write_slot), .write_parity(write_parity),
    .write_address(write_address), .write_depth_word(event_depth_word), .write_threshold(event_threshold),
    .bist_en(bist_en), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din(bist_din), .sram_capture(sram_capture), .read_word(read_word)
  );

  // --------------------------------------------------------------------------
  // Capture registers of the mutant
  // --------------------------------------------------------------------------
  logic [15:0][15:0] capture_m;
  logic [15:0]       read_late_q;
  logic [15:0]       read_seen_q;

  // A macro's output is unknown until its first read, which the original
  // capture register has taken one cycle later
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_seen_q <= '0;
    else
      read_seen_q <= read_seen_q | u_linebuf.read_done_q;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_late_q <= '0;
    else
      read_late_q <= u_linebuf.read_done_q;

  for (genvar index = 0; index < 16; index++) begin : gen_capture
    always @(posedge clk or negedge rst_n)
      if (!rst_n)
        capture_m[index] <= '0;
`ifdef LATE
      else if (read_late_q[index])
`else
      else
`endif
        capture_m[index] <= u_linebuf.dout[index];
  end

  // Once its macro has been read, a capture register of the mutant equals
  // the original's in every cycle
  always @(*) begin
    if (!started)
      assume (!rst_n);
    if (started && rst_n) begin
      for (int index = 0; index < 16; index++)
        if (read_seen_q[index])
          assert (capture_m[index] == sram_capture[index]);
    end
  end

endmodule
