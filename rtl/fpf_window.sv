// ----------------------------------------------------------------------------
// fpf_window.sv  Window former and engine dispatch
// ----------------------------------------------------------------------------

module fpf_window #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_mode,

  // Window event, cycle E+3
  input  logic                   column_valid,
  input  logic [1:0]             column_op,
  input  logic                   column_parity,
  input  logic [2:0]             column_seq,
  input  logic [4:0]             column_rows,
  input  logic [15:0]            event_depth_word,
  input  logic [15:0]            event_threshold,
  input  logic                   handoff_valid,
  input  logic                   handoff_move,
  input  logic                   handoff_nofit,
  input  logic [3:0]             handoff_markers,

  // Capture registers, cycle E+5
  input  logic [15:0][15:0]      sram_capture,

  // Hand-off, cycle E+6
  output logic [NUM_ENGINES-1:0] win_valid,
  output logic [774:0]           win_points,
  output logic [3:0]             win_markers,
  output logic                   nofit_valid,
  output logic [3:0]             nofit_markers
);

  localparam logic [1:0] OP_HEAD0 = 2'd0;
  localparam logic [1:0] OP_HEAD1 = 2'd1;
  localparam logic [1:0] OP_LOAD  = 2'd2;
  localparam logic [1:0] OP_SHIFT = 2'd3;

  // Cycles from one slot start to the next on the same engine, less one
  // for the registered hand-off
  localparam logic [5:0] SLOT_LAST = 6'd47;

  localparam int TURN_BITS = (NUM_ENGINES > 2) ? 2 : 1;

  // --------------------------------------------------------------------------
  // Event delay, cycles E+4 and E+5
  // --------------------------------------------------------------------------
  logic        column_valid_q4;
  logic [1:0]  column_op_q4;
  logic        column_parity_q4;
  logic [2:0]  column_seq_q4;
  logic [4:0]  column_rows_q4;
  logic [30:0] point_q4;
  logic        handoff_valid_q4;
  logic        handoff_move_q4;
  logic        handoff_nofit_q4;
  logic [3:0]  handoff_markers_q4;

  logic        column_valid_q5;
  logic [1:0]  column_op_q5;
  logic        column_parity_q5;
  logic [2:0]  column_seq_q5;
  logic [4:0]  column_rows_q5;
  logic [30:0] point_q5;
  logic        handoff_valid_q5;
  logic        handoff_move_q5;
  logic        handoff_nofit_q5;
  logic [3:0]  handoff_markers_q5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid_q4    <= 1'b0;
      column_op_q4       <= '0;
      column_parity_q4   <= 1'b0;
      column_seq_q4      <= '0;
      column_rows_q4     <= '0;
      point_q4           <= '0;
      handoff_valid_q4   <= 1'b0;
      handoff_move_q4    <= 1'b0;
      handoff_nofit_q4   <= 1'b0;
      handoff_markers_q4 <= '0;
      column_valid_q5    <= 1'b0;
      column_op_q5       <= '0;
      column_parity_q5   <= 1'b0;
      column_seq_q5      <= '0;
      column_rows_q5     <= '0;
      point_q5           <= '0;
      handoff_valid_q5   <= 1'b0;
      handoff_move_q5    <= 1'b0;
      handoff_nofit_q5   <= 1'b0;
      handoff_markers_q5 <= '0;
    end else begin
      column_valid_q4    <= column_valid;
      column_op_q4       <= column_op;
      column_parity_q4   <= column_parity;
      column_seq_q4      <= column_seq;
      column_rows_q4     <= column_rows;
      point_q4           <= {event_depth_word[14:0], event_threshold};
      handoff_valid_q4   <= handoff_valid;
      handoff_move_q4    <= handoff_move;
      handoff_nofit_q4   <= handoff_nofit;
      handoff_markers_q4 <= handoff_markers;
      column_valid_q5    <= column_valid_q4;
      column_op_q5       <= column_op_q4;
      column_parity_q5   <= column_parity_q4;
      column_seq_q5      <= column_seq_q4;
      column_rows_q5     <= column_rows_q4;
      point_q5           <= point_q4;
      handoff_valid_q5   <= handoff_valid_q4;
      handoff_move_q5    <= handoff_move_q4;
      handoff_nofit_q5   <= handoff_nofit_q4;
      handoff_markers_q5 <= handoff_markers_q4;
    end
  end

  // --------------------------------------------------------------------------
  // Column assembly, cycle E+5
  // --------------------------------------------------------------------------
  // Row k of the column is row r - 4 + k. Rows r - 4 to r - 1 come from the
  // four slots, row r is the event's own pixel.
  logic [4:0][30:0] column;

  always_comb begin
    logic [1:0]  slot;
    logic [2:0]  row_seq;
    logic [15:0] depth_word;
    logic [15:0] threshold_word;
    logic        point_valid;

    for (int k = 0; k < 4; k++) begin
      slot           = column_seq_q5[1:0] + 2'(k);
      row_seq        = column_seq_q5 + 3'(4 + k);
      depth_word     = sram_capture[{1'b0, slot, column_parity_q5}];
      threshold_word = sram_capture[{1'b1, slot, column_parity_q5}];
      point_valid    = depth_word[14] & (depth_word[15] == row_seq[2]) & column_rows_q5[k];
      column[k]      = point_valid ? {1'b1, depth_word[13:0], threshold_word} : 31'd0;
    end

    point_valid = point_q5[30] & column_rows_q5[4];
    column[4]   = point_valid ? point_q5 : 31'd0;
  end

  // --------------------------------------------------------------------------
  // Main and head registers
  // --------------------------------------------------------------------------
  // Main holds the last five columns, oldest first, and is the window handed
  // over. Head holds columns 0 and 1 of the current line until column 2
  // loads main from it. A hand-off at column 0 or 1 shifts an empty column
  // into main, which gives the previous line's last two windows; column 2
  // then reloads all of main.
  logic                    column_shift;
  logic                    handoff_moves;
  logic                    main_load;
  logic                    head0_load;
  logic                    head1_load;
  logic                    main_clk;
  logic                    head0_clk;
  logic                    head1_clk;
  logic [4:0][4:0][30:0]   main_q;
  logic [4:0][30:0]        head0_q;
  logic [4:0][30:0]        head1_q;
  logic [4:0][30:0]        shift_in;
  logic [4:0][4:0][30:0]   main_next;

  assign column_shift  = column_valid_q5 & (column_op_q5 == OP_SHIFT);
  assign handoff_moves = handoff_valid_q5 & handoff_move_q5;
  assign main_load     = (column_valid_q5 & (column_op_q5 == OP_LOAD)) | column_shift | handoff_moves;
  assign head0_load    = column_valid_q5 & (column_op_q5 == OP_HEAD0);
  assign head1_load    = column_valid_q5 & (column_op_q5 == OP_HEAD1);

  assign shift_in = column_shift ? column : '0;

  always_comb begin
    if (column_valid_q5 && (column_op_q5 == OP_LOAD)) begin
      main_next = {column, head1_q, head0_q, 155'd0, 155'd0};
    end else begin
      main_next = {shift_in, main_q[4:1]};
    end
  end

  fpf_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_mode),
    .gclk        (main_clk)
  );

  fpf_clock_gate u_head0_gate (
    .clk         (clk),
    .enable      (head0_load),
    .test_enable (scan_mode),
    .gclk        (head0_clk)
  );

  fpf_clock_gate u_head1_gate (
    .clk         (clk),
    .enable      (head1_load),
    .test_enable (scan_mode),
    .gclk        (head1_clk)
  );

  always_ff @(posedge main_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_q <= '0;
    end else begin
      main_q <= main_next;
    end
  end

  always_ff @(posedge head0_clk or negedge rst_n) begin
    if (!rst_n) begin
      head0_q <= '0;
    end else begin
      head0_q <= column;
    end
  end

  always_ff @(posedge head1_clk or negedge rst_n) begin
    if (!rst_n) begin
      head1_q <= '0;
    end else begin
      head1_q <= column;
    end
  end

  // --------------------------------------------------------------------------
  // Engine dispatch
  // --------------------------------------------------------------------------
  logic [NUM_ENGINES-1:0][5:0] since_load_q;
  logic [TURN_BITS-1:0]        turn_q;
  logic [NUM_ENGINES-1:0]      win_valid_q;
  logic                        nofit_valid_q;
  logic [3:0]                  markers_q;

  logic                        turn_free;
  logic                        dispatch;

  assign turn_free = since_load_q[turn_q] == SLOT_LAST;
  assign dispatch  = handoff_valid_q5 & ~handoff_nofit_q5 & turn_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_load_q  <= {NUM_ENGINES{SLOT_LAST}};
      turn_q        <= '0;
      win_valid_q   <= '0;
      nofit_valid_q <= 1'b0;
      markers_q     <= '0;
    end else begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (win_valid_q[engine]) begin
          since_load_q[engine] <= 6'd1;
        end else if (since_load_q[engine] != SLOT_LAST) begin
          since_load_q[engine] <= since_load_q[engine] + 6'd1;
        end
        win_valid_q[engine] <= dispatch & (turn_q == TURN_BITS'(engine));
      end
      if (dispatch) begin
        turn_q <= (turn_q == TURN_BITS'(NUM_ENGINES - 1)) ? '0 : turn_q + 1'b1;
      end
      nofit_valid_q <= handoff_valid_q5 & ~dispatch;
      if (handoff_valid_q5) begin
        markers_q <= handoff_markers_q5;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Hand-off, cycle E+6
  // --------------------------------------------------------------------------
  always_comb begin
    for (int row = 0; row < 5; row++) begin
      for (int col = 0; col < 5; col++) begin
        win_points[31 * (5 * row + col) +: 31] = main_q[col][row];
      end
    end
  end

  assign win_valid     = win_valid_q;
  assign win_markers   = markers_q;
  assign nofit_valid   = nofit_valid_q;
  assign nofit_markers = markers_q;

endmodule
