// ----------------------------------------------------------------------------
// fpf_linebuf.sv  Line buffer SRAMs, pin registers and capture
// ----------------------------------------------------------------------------

module fpf_linebuf (
  input  logic              clk,
  input  logic              sram_clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              sram_hold,

  input  logic              read_valid,
  input  logic              read_parity,
  input  logic [8:0]        read_address,

  input  logic              write_valid,
  input  logic [1:0]        write_slot,
  input  logic              write_parity,
  input  logic [8:0]        write_address,
  input  logic [15:0]       write_depth_word,
  input  logic [15:0]       write_threshold,

  input  logic [15:0]       bist_en,
  input  logic [15:0]       bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [8:0]        bist_addr,
  input  logic [15:0]       bist_din,

  output logic [15:0][15:0] sram_capture
);

  // --------------------------------------------------------------------------
  // Write scheduling
  // --------------------------------------------------------------------------
  // A write goes to the pins one cycle after it is requested. When the read
  // of the next cycle uses the same bank parity, the write waits one cycle.
  // Only a flush read one cycle younger than the pixel can block its write,
  // and the next read comes a pixel spacing later, so a waiting write never
  // meets a second read.
  logic       pending_valid_q;
  logic [1:0] pending_slot_q;
  logic       pending_parity_q;
  logic [8:0] pending_address_q;

  logic       write_blocked;
  logic       issue_write;
  logic [1:0] issue_slot;
  logic       issue_parity;
  logic [8:0] issue_address;

  assign write_blocked = write_valid & read_valid & (read_parity == write_parity);
  assign issue_write   = pending_valid_q | (write_valid & ~write_blocked);
  assign issue_slot    = pending_valid_q ? pending_slot_q : write_slot;
  assign issue_parity  = pending_valid_q ? pending_parity_q : write_parity;
  assign issue_address = pending_valid_q ? pending_address_q : write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q   <= 1'b0;
      pending_slot_q    <= '0;
      pending_parity_q  <= 1'b0;
      pending_address_q <= '0;
    end else begin
      pending_valid_q <= write_blocked;
      if (write_blocked) begin
        pending_slot_q    <= write_slot;
        pending_parity_q  <= write_parity;
        pending_address_q <= write_address;
      end
    end
  end

  always @(posedge clk) begin
    write_after_wait: assert (!rst_n || !(pending_valid_q && write_valid));
    wait_meets_read: assert (!rst_n || !(pending_valid_q && read_valid && (read_parity == pending_parity_q)));
  end

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  // Each strip (kind 0 depth north, kind 1 threshold south) has its own
  // address, strobe and data registers, placed beside its macros. The two
  // strips' copies are equal, so synthesis must keep equal registers.
  logic [1:0][1:0][8:0]  address_q;
  logic [1:0][1:0]       ren_q;
  logic [1:0][1:0]       wen_q;
  logic [1:0][15:0]      data_q;
  logic [15:0]           men_q;

  logic [1:0]            group_read;
  logic [1:0]            group_write;

  assign group_read  = {read_valid & read_parity, read_valid & ~read_parity};
  assign group_write = {issue_write & issue_parity, issue_write & ~issue_parity};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
      ren_q     <= '0;
      wen_q     <= '0;
      men_q     <= '0;
    end else begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int bank = 0; bank < 2; bank++) begin
          ren_q[kind][bank] <= group_read[bank];
          wen_q[kind][bank] <= group_write[bank];
          if (group_read[bank]) begin
            address_q[kind][bank] <= read_address;
          end else if (group_write[bank]) begin
            address_q[kind][bank] <= issue_address;
          end
          for (int slot = 0; slot < 4; slot++) begin
            men_q[8 * kind + 2 * slot + bank] <= group_read[bank] | (group_write[bank] & (issue_slot == 2'(slot)));
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else if (write_valid) begin
      data_q[0] <= write_depth_word;
      data_q[1] <= write_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic [15:0][15:0] dout;
  logic [15:0]       macro_men;
  logic [15:0]       macro_ren;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      localparam int DEPTH_INDEX     = 2 * slot + bank;
      localparam int THRESHOLD_INDEX = 8 + 2 * slot + bank;

      assign macro_men[DEPTH_INDEX]     = men_q[DEPTH_INDEX] & ~sram_hold;
      assign macro_men[THRESHOLD_INDEX] = men_q[THRESHOLD_INDEX] & ~sram_hold;
      assign macro_ren[DEPTH_INDEX]     = ren_q[0][bank];
      assign macro_ren[THRESHOLD_INDEX] = ren_q[1][bank];

      fpf_sram u_depth (
        .clk       (sram_clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .men       (macro_men[DEPTH_INDEX]),
        .wen       (wen_q[0][bank]),
        .ren       (ren_q[0][bank]),
        .addr      (address_q[0][bank]),
        .din       (data_q[0]),
        .dout      (dout[DEPTH_INDEX]),
        .bist_en   (bist_en[DEPTH_INDEX]),
        .bist_men  (bist_men[DEPTH_INDEX]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
      );

      fpf_sram u_threshold (
        .clk       (sram_clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .men       (macro_men[THRESHOLD_INDEX]),
        .wen       (wen_q[1][bank]),
        .ren       (ren_q[1][bank]),
        .addr      (address_q[1][bank]),
        .din       (data_q[1]),
        .dout      (dout[THRESHOLD_INDEX]),
        .bist_en   (bist_en[THRESHOLD_INDEX]),
        .bist_men  (bist_men[THRESHOLD_INDEX]),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
      );
    end
  end

  // --------------------------------------------------------------------------
  // Capture registers
  // --------------------------------------------------------------------------
  // A macro's output only changes after a read, so each capture register
  // loads exactly in the cycle after a functional or BIST read of its macro.
  logic [15:0] read_at_pins;
  logic [15:0] read_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done_q <= '0;
    end else begin
      read_done_q <= read_at_pins;
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_capture
    logic        capture_clk;
    logic [15:0] capture_q;

    assign read_at_pins[index] = ~scan_mode & (bist_en[index] ? (bist_men[index] & bist_ren)
                                                              : (macro_men[index] & macro_ren[index]));

    fpf_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_done_q[index]),
      .test_enable (scan_mode),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_q <= '0;
      end else begin
        capture_q <= dout[index];
      end
    end

    assign sram_capture[index] = capture_q;
  end

endmodule
