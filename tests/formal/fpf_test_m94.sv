// ----------------------------------------------------------------------------
// fpf_test_m94.sv  Scan access controller, scan mode set in every step
// ----------------------------------------------------------------------------

// VARIANT 0 lets enter_scan and leave_scan act in every step, not only in
// STEP_IDLE. VARIANT 1 takes a SCAN_IN write outside scan mode as a shift,
// which pulses the root gate enable low.
module fpf_test_m94 #(
  parameter int VARIANT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_ctrl_write,
  input  logic [1:0]  test_ctrl_data,
  input  logic        scan_in_write,
  input  logic [15:0] scan_in_data,
  output logic        scan_mode,
  output logic        scan_enable,
  output logic        root_gate_enable,
  output logic [15:0] chain_head,
  output logic [15:0] scan_in_word,
  output logic [15:0] scan_out_word,
  output logic        scan_exit_reset
);

  localparam logic [3:0] EXIT_RESET_LAST = 4'd15;

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_SETUP,
    STEP_PULSE,
    STEP_HOLD
  } step_t;

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  logic scan_mode_q;
  logic enter_scan;
  logic leave_scan;
  logic capture_request;
  logic shift_request;

  assign enter_scan      = test_ctrl_write & test_ctrl_data[0] & ~scan_mode_q;
  assign leave_scan      = test_ctrl_write & ~test_ctrl_data[0] & scan_mode_q;
  assign capture_request = test_ctrl_write & (test_ctrl_data == 2'b11) & scan_mode_q;
  assign shift_request   = scan_in_write & (scan_mode_q | (VARIANT == 1));

  // --------------------------------------------------------------------------
  // Shift and capture sequence
  // --------------------------------------------------------------------------

  step_t       step_q;
  logic        shift_q;
  logic        scan_enable_q;
  logic        root_gate_q;
  logic [15:0] scan_in_q;
  logic [15:0] scan_out_q;
  logic [15:0] chain_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_mode_q   <= 1'b0;
      step_q        <= STEP_IDLE;
      shift_q       <= 1'b0;
      scan_enable_q <= 1'b0;
      root_gate_q   <= 1'b1;
    end else begin
      case (step_q)
        STEP_IDLE: begin
          if (enter_scan) begin
            scan_mode_q <= 1'b1;
            root_gate_q <= 1'b0;
          end else if (leave_scan) begin
            scan_mode_q <= 1'b0;
            root_gate_q <= 1'b1;
          end else if (shift_request) begin
            shift_q       <= 1'b1;
            scan_enable_q <= 1'b1;
            step_q        <= STEP_SETUP;
          end else if (capture_request) begin
            shift_q <= 1'b0;
            step_q  <= STEP_SETUP;
          end
        end
        STEP_SETUP: begin
          root_gate_q <= 1'b1;
          step_q      <= STEP_PULSE;
        end
        STEP_PULSE: begin
          root_gate_q <= 1'b0;
          step_q      <= STEP_HOLD;
        end
        default: begin
          scan_enable_q <= 1'b0;
          step_q        <= STEP_IDLE;
        end
      endcase

      // the mutant: scan mode follows the commands in every step
      if (VARIANT == 0 && step_q != STEP_IDLE) begin
        if (enter_scan) begin
          scan_mode_q <= 1'b1;
        end else if (leave_scan) begin
          scan_mode_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_in_q <= 16'd0;
    end else if (scan_in_write) begin
      scan_in_q <= scan_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_out_q <= 16'd0;
    end else if (step_q == STEP_PULSE && shift_q) begin
      scan_out_q <= chain_tail;
    end
  end

  // --------------------------------------------------------------------------
  // Core reset after scan mode
  // --------------------------------------------------------------------------

  logic       exit_reset_q;
  logic [3:0] exit_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_reset_q <= 1'b0;
      exit_count_q <= 4'd0;
    end else if (step_q == STEP_IDLE && leave_scan) begin
      exit_reset_q <= 1'b1;
      exit_count_q <= 4'd0;
    end else if (exit_reset_q) begin
      exit_count_q <= exit_count_q + 4'd1;
      if (exit_count_q == EXIT_RESET_LAST) begin
        exit_reset_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Chain ends
  // --------------------------------------------------------------------------

  logic scan_enable_tree;

  for (genvar chain = 0; chain < 16; chain++) begin : gen_chain
    fpf_scan_link u_link (
      .a (scan_in_q[chain]),
      .y (chain_tail[chain])
    );
  end

  fpf_scan_link u_scan_enable_link (
    .a (scan_enable_q),
    .y (scan_enable_tree)
  );

  assign scan_mode        = scan_mode_q;
  assign scan_enable      = scan_enable_tree;
  assign root_gate_enable = root_gate_q;
  assign chain_head       = scan_in_q;
  assign scan_in_word     = scan_in_q;
  assign scan_out_word    = scan_out_q;
  assign scan_exit_reset  = exit_reset_q;

endmodule
