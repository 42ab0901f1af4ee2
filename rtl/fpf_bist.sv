// ----------------------------------------------------------------------------
// fpf_bist.sv  March C- memory BIST of the line buffers
// ----------------------------------------------------------------------------

module fpf_bist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_start,
  input  logic [3:0]        bist_slot_mask,
  input  logic              scan_mode,
  input  logic [15:0][15:0] sram_capture,
  output logic [15:0]       bist_en,
  output logic [15:0]       bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [8:0]        bist_addr,
  output logic [15:0]       bist_din,
  output logic              sram_hold,
  output logic              input_hold,
  output logic              bist_busy,
  output logic              bist_done,
  output logic              bist_fail,
  output logic [15:0]       bist_fail_mask,
  output logic [15:0]       bist_fail_address
);

  localparam logic [8:0] ADDRESS_LAST = 9'd511;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  // Waits around each change of bist_en, in cycles minus one. The drain
  // covers the two-cycle read return and the compare register.
  localparam logic [1:0] WAIT_HOLD    = 2'd3;
  localparam logic [1:0] WAIT_ENABLE  = 2'd1;
  localparam logic [1:0] WAIT_DRAIN   = 2'd3;
  localparam logic [1:0] WAIT_DISABLE = 2'd1;
  localparam logic [1:0] WAIT_RELEASE = 2'd1;

  typedef enum logic [2:0] {
    RUN_IDLE,
    RUN_HOLD,
    RUN_ENABLE,
    RUN_MARCH,
    RUN_DRAIN,
    RUN_DISABLE,
    RUN_RELEASE
  } run_t;

  // --------------------------------------------------------------------------
  // March element decode
  // --------------------------------------------------------------------------

  // Elements: 0 w0 up, 1 (r0, w1) up, 2 (r1, w0) up, 3 (r0, w1) down,
  // 4 (r1, w0) down, 5 r0 up.
  logic [2:0] element_q;
  logic [8:0] address_q;
  logic       phase_q;
  logic       single_op;
  logic       op_read;
  logic       op_write;
  logic       op_expect;
  logic       op_data;
  logic       descending;
  logic       next_descending;
  logic       address_end;
  logic       address_step;
  logic       march_end;

  assign single_op       = (element_q == 3'd0) | (element_q == ELEMENT_LAST);
  assign op_read         = (element_q == ELEMENT_LAST) | (~single_op & ~phase_q);
  assign op_write        = (element_q == 3'd0) | (~single_op & phase_q);
  assign op_expect       = (element_q == 3'd2) | (element_q == 3'd4);
  assign op_data         = (element_q == 3'd1) | (element_q == 3'd3);
  assign descending      = (element_q == 3'd3) | (element_q == 3'd4);
  assign next_descending = (element_q == 3'd2) | (element_q == 3'd3);
  assign address_end     = descending ? (address_q == 9'd0) : (address_q == ADDRESS_LAST);
  assign address_step    = single_op | phase_q;
  assign march_end       = (element_q == ELEMENT_LAST) & address_end;

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  run_t       run_q;
  logic [1:0] wait_q;
  logic [3:0] remaining_q;
  logic [1:0] slot_q;
  logic       bist_enable_q;
  logic       input_hold_q;
  logic       busy_q;
  logic       done_q;
  logic       wait_end;
  logic       start_run;
  logic [1:0] next_slot;
  logic [3:0] next_slot_bit;

  assign wait_end  = (wait_q == 2'd0);
  assign start_run = bist_start & ~busy_q & ~scan_mode;

  always_comb begin
    next_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (remaining_q[slot]) begin
        next_slot = 2'(slot);
      end
    end
  end

  assign next_slot_bit = 4'b0001 << next_slot;

  // The front end still accesses the SRAMs for up to three cycles after
  // input_hold rises, so the functional enables are taken away only after
  // four cycles and A_BIST_EN rises one cycle later.
  logic [3:0] hold_delay_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_delay_q <= 4'd0;
    end else begin
      hold_delay_q <= {hold_delay_q[2:0], busy_q} & {4{busy_q}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q         <= RUN_IDLE;
      wait_q        <= 2'd0;
      remaining_q   <= 4'd0;
      slot_q        <= 2'd0;
      bist_enable_q <= 1'b0;
      input_hold_q  <= 1'b0;
      busy_q        <= 1'b0;
      done_q        <= 1'b0;
      element_q     <= 3'd0;
      address_q     <= 9'd0;
      phase_q       <= 1'b0;
    end else begin
      if (!wait_end) begin
        wait_q <= wait_q - 2'd1;
      end
      case (run_q)
        RUN_IDLE: begin
          input_hold_q <= 1'b0;
          if (start_run) begin
            remaining_q  <= bist_slot_mask;
            input_hold_q <= 1'b1;
            if (bist_slot_mask == 4'd0) begin
              done_q <= 1'b1;
            end else begin
              done_q      <= 1'b0;
              busy_q      <= 1'b1;
              wait_q      <= WAIT_HOLD;
              run_q       <= RUN_HOLD;
            end
          end
        end
        RUN_HOLD: begin
          if (wait_end && hold_delay_q[3]) begin
            slot_q        <= next_slot;
            remaining_q   <= remaining_q & ~next_slot_bit;
            bist_enable_q <= 1'b1;
            wait_q        <= WAIT_ENABLE;
            run_q         <= RUN_ENABLE;
          end
        end
        RUN_ENABLE: begin
          if (wait_end) begin
            element_q <= 3'd0;
            address_q <= 9'd0;
            phase_q   <= 1'b0;
            run_q     <= RUN_MARCH;
          end
        end
        RUN_MARCH: begin
          if (!address_step) begin
            phase_q <= 1'b1;
          end else begin
            phase_q <= 1'b0;
            if (march_end) begin
              wait_q <= WAIT_DRAIN;
              run_q  <= RUN_DRAIN;
            end else if (address_end) begin
              element_q <= element_q + 3'd1;
              address_q <= next_descending ? ADDRESS_LAST : 9'd0;
            end else if (descending) begin
              address_q <= address_q - 9'd1;
            end else begin
              address_q <= address_q + 9'd1;
            end
          end
        end
        RUN_DRAIN: begin
          if (wait_end) begin
            bist_enable_q <= 1'b0;
            wait_q        <= WAIT_DISABLE;
            run_q         <= RUN_DISABLE;
          end
        end
        RUN_DISABLE: begin
          if (wait_end) begin
            if (remaining_q != 4'd0) begin
              slot_q        <= next_slot;
              remaining_q   <= remaining_q & ~next_slot_bit;
              bist_enable_q <= 1'b1;
              wait_q        <= WAIT_ENABLE;
              run_q         <= RUN_ENABLE;
            end else begin
              wait_q <= WAIT_RELEASE;
              run_q  <= RUN_RELEASE;
            end
          end
        end
        default: begin
          if (wait_end) begin
            input_hold_q <= 1'b0;
            busy_q       <= 1'b0;
            done_q       <= 1'b1;
            run_q        <= RUN_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Memory port registers
  // --------------------------------------------------------------------------

  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [8:0] bist_addr_q;
  logic       bist_din_q;
  logic       expect_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_addr_q <= 9'd0;
      bist_din_q  <= 1'b0;
      expect_q    <= 1'b0;
    end else if (run_q == RUN_MARCH) begin
      bist_men_q  <= 1'b1;
      bist_wen_q  <= op_write;
      bist_ren_q  <= op_read;
      bist_addr_q <= address_q;
      bist_din_q  <= op_data;
      expect_q    <= op_expect;
    end else begin
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end
  end

  logic [15:0] slot_member;

  for (genvar sram = 0; sram < 16; sram++) begin : gen_member
    assign slot_member[sram] = (2'((sram / 2) % 4) == slot_q);
  end

  assign bist_en   = {16{bist_enable_q}} & slot_member;
  assign bist_men  = {16{bist_men_q}} & slot_member;
  assign bist_wen  = bist_wen_q;
  assign bist_ren  = bist_ren_q;
  assign bist_addr = bist_addr_q;
  assign bist_din  = {16{bist_din_q}};

  // --------------------------------------------------------------------------
  // Read compare
  // --------------------------------------------------------------------------

  // The capture registers hold the word read in cycle c during cycle c + 2.
  logic        read_b_q;
  logic        expect_b_q;
  logic [8:0]  address_b_q;
  logic        read_c_q;
  logic        expect_c_q;
  logic [8:0]  address_c_q;
  logic [15:0] mismatch;
  logic [15:0] mismatch_q;
  logic [8:0]  address_d_q;

  for (genvar sram = 0; sram < 16; sram++) begin : gen_compare
    assign mismatch[sram] = read_c_q & slot_member[sram] & (sram_capture[sram] != {16{expect_c_q}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_b_q    <= 1'b0;
      expect_b_q  <= 1'b0;
      address_b_q <= 9'd0;
      read_c_q    <= 1'b0;
      expect_c_q  <= 1'b0;
      address_c_q <= 9'd0;
      mismatch_q  <= 16'd0;
      address_d_q <= 9'd0;
    end else begin
      read_b_q    <= bist_ren_q;
      expect_b_q  <= expect_q;
      address_b_q <= bist_addr_q;
      read_c_q    <= read_b_q;
      expect_c_q  <= expect_b_q;
      address_c_q <= address_b_q;
      mismatch_q  <= mismatch;
      address_d_q <= address_c_q;
    end
  end

  // --------------------------------------------------------------------------
  // Fail record
  // --------------------------------------------------------------------------

  logic [15:0] fail_mask_q;
  logic        fail_valid_q;
  logic [3:0]  fail_sram_q;
  logic [8:0]  fail_address_q;
  logic [3:0]  first_sram;

  always_comb begin
    first_sram = 4'd0;
    for (int sram = 15; sram >= 0; sram--) begin
      if (mismatch_q[sram]) begin
        first_sram = 4'(sram);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_mask_q    <= 16'd0;
      fail_valid_q   <= 1'b0;
      fail_sram_q    <= 4'd0;
      fail_address_q <= 9'd0;
    end else if (start_run) begin
      fail_mask_q    <= 16'd0;
      fail_valid_q   <= 1'b0;
      fail_sram_q    <= 4'd0;
      fail_address_q <= 9'd0;
    end else begin
      fail_mask_q <= fail_mask_q | mismatch_q;
      if (!fail_valid_q && mismatch_q != 16'd0) begin
        fail_valid_q   <= 1'b1;
        fail_sram_q    <= first_sram;
        fail_address_q <= address_d_q;
      end
    end
  end

  assign sram_hold         = hold_delay_q[3];
  assign input_hold        = input_hold_q;
  assign bist_busy         = busy_q;
  assign bist_done         = done_q;
  assign bist_fail         = fail_valid_q;
  assign bist_fail_mask    = fail_mask_q;
  assign bist_fail_address = {fail_valid_q, 2'b00, fail_sram_q, fail_address_q};

endmodule
