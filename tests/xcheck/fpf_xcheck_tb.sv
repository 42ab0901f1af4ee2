// ----------------------------------------------------------------------------
// fpf_xcheck_tb.sv  Four-state check of fpf outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// A speed grade names its own top and identifier.
`ifndef FPF_TOP
`define FPF_TOP fpf
`endif
`ifndef FPF_ID
`define FPF_ID 16'h4650
`endif

module fpf_xcheck_tb;

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------

  localparam realtime CLK_PERIOD      = 8.333ns;
  localparam realtime REG_PERIOD      = 40ns;
  localparam realtime CORE_RESET      = 8 * REG_PERIOD;
  localparam realtime PORT_RESET      = 4 * REG_PERIOD;
  localparam realtime WATCHDOG        = 60us;

  localparam int      LINE_WIDTH      = 8;
  localparam int      LINES           = 3;
  localparam int      PIXEL_SPACING   = 24;
  localparam int      DRAIN_CYCLES    = (2 * LINE_WIDTH + 2) * PIXEL_SPACING + 200;

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_LINE_WIDTH = 8'h01;
  localparam logic [7:0]  ADDR_STATUS     = 8'h09;
  localparam logic [7:0]  ADDR_FRAMES     = 8'h0C;
  localparam logic [15:0] ID_VALUE        = `FPF_ID;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        reg_clk       = 1'b0;
  logic        rst_n         = 1'b1;
  logic        reg_rst_n     = 1'b1;

  logic        pix_in_valid  = 1'b0;
  logic [13:0] pix_in_depth  = '0;
  logic [11:0] pix_in_amp    = '0;
  logic        pix_in_sof    = 1'b0;
  logic        pix_in_sol    = 1'b0;
  logic        pix_in_eol    = 1'b0;
  logic        pix_in_eof    = 1'b0;

  logic        pix_out_valid;
  logic [13:0] pix_out_depth;
  logic [1:0]  pix_out_code;
  logic        pix_out_sof;
  logic        pix_out_sol;
  logic        pix_out_eol;
  logic        pix_out_eof;

  logic        reg_req       = 1'b0;
  logic        reg_write     = 1'b0;
  logic [7:0]  reg_addr      = '0;
  logic [15:0] reg_wdata     = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;

  `FPF_TOP dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .pix_in_valid  (pix_in_valid),
    .pix_in_depth  (pix_in_depth),
    .pix_in_amp    (pix_in_amp),
    .pix_in_sof    (pix_in_sof),
    .pix_in_sol    (pix_in_sol),
    .pix_in_eol    (pix_in_eol),
    .pix_in_eof    (pix_in_eof),
    .pix_out_valid (pix_out_valid),
    .pix_out_depth (pix_out_depth),
    .pix_out_code  (pix_out_code),
    .pix_out_sof   (pix_out_sof),
    .pix_out_sol   (pix_out_sol),
    .pix_out_eol   (pix_out_eol),
    .pix_out_eof   (pix_out_eof),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The port clock starts at a phase drawn from the seed, so that each seed
  // lines up the two clocks differently.  The first draw of this process
  // changes little from one seed to the next, so the second is used.
  realtime reg_phase;

  initial begin
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    void'($urandom);
    reg_phase = (($urandom % 1000) / 1000.0) * REG_PERIOD;
    #(reg_phase);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // --------------------------------------------------------------------------
  // Unknown output check
  // --------------------------------------------------------------------------

  bit      checking     = 1'b0;
  realtime release_time;
  longint  clk_checks   = 0;
  longint  reg_checks   = 0;
  int      pixels_out   = 0;

  task automatic fail(input string reason);
    $fatal(1, "XCHECK FAIL: %s", reason);
  endtask

  task automatic expect_known(input string name, input logic [15:0] value);
    if ($isunknown(value))
      fail($sformatf("%s is %b at %0.3f ns, %0.3f ns after the last reset ended",
                     name, value, $realtime, $realtime - release_time));
  endtask

  always @(negedge clk) begin
    if (checking) begin
      expect_known("pix_out_valid", 16'(pix_out_valid));
      expect_known("pix_out_sof",   16'(pix_out_sof));
      expect_known("pix_out_sol",   16'(pix_out_sol));
      expect_known("pix_out_eol",   16'(pix_out_eol));
      expect_known("pix_out_eof",   16'(pix_out_eof));
      expect_known("pix_out_code",  16'(pix_out_code));
      expect_known("pix_out_depth", 16'(pix_out_depth));
      clk_checks++;
      if (pix_out_valid)
        pixels_out++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      expect_known("reg_ack",   16'(reg_ack));
      expect_known("reg_rdata", reg_rdata);
      reg_checks++;
    end
  end

  initial begin
    #(WATCHDOG);
    fail($sformatf("watchdog at %0.3f ns", $realtime));
  end

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [15:0] wdata,
                            output logic [15:0] rdata);
    int waited;

    @(posedge reg_clk);
    #1ns;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;

    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge reg_clk);
      #1ns;
      waited++;
      if (waited > 40)
        fail($sformatf("no reg_ack for the access to 0x%02h", addr));
    end
    rdata = reg_rdata;

    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;

    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      #1ns;
      waited++;
      if (waited > 4)
        fail($sformatf("reg_ack still high after the access to 0x%02h", addr));
    end
  endtask

  task automatic reg_read_expect(input logic [7:0] addr, input logic [15:0] value);
    logic [15:0] data;
    reg_access(1'b0, addr, 16'h0000, data);
    if (data !== value)
      fail($sformatf("register 0x%02h reads %h, expected %h", addr, data, value));
  endtask

  // --------------------------------------------------------------------------
  // Pixel stream
  // --------------------------------------------------------------------------

  task automatic send_frame();
    for (int row = 0; row < LINES; row++) begin
      for (int column = 0; column < LINE_WIDTH; column++) begin
        @(posedge clk);
        #1ns;
        pix_in_valid = 1'b1;
        pix_in_depth = 14'd2000 + 14'(row * 40 + column * 10 + ($urandom % 8));
        pix_in_amp   = 12'd800;
        pix_in_sof   = (row == 0) && (column == 0);
        pix_in_sol   = (column == 0);
        pix_in_eol   = (column == LINE_WIDTH - 1);
        pix_in_eof   = (row == LINES - 1) && (column == LINE_WIDTH - 1);

        @(posedge clk);
        #1ns;
        pix_in_valid = 1'b0;
        pix_in_depth = '0;
        pix_in_amp   = '0;
        pix_in_sof   = 1'b0;
        pix_in_sol   = 1'b0;
        pix_in_eol   = 1'b0;
        pix_in_eof   = 1'b0;
        repeat (PIXEL_SPACING - 2) @(posedge clk);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [15:0] data;

    // both resets, each for its minimum length
    #1ns;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(PORT_RESET);
    reg_rst_n = 1'b1;
    #(CORE_RESET - PORT_RESET);
    rst_n = 1'b1;
    release_time = $realtime;
    checking     = 1'b1;

    // idle, then a few accesses
    repeat (100) @(posedge clk);
    reg_read_expect(ADDR_ID, ID_VALUE);
    reg_read_expect(ADDR_LINE_WIDTH, 16'd640);
    reg_access(1'b1, ADDR_LINE_WIDTH, 16'(LINE_WIDTH), data);
    reg_read_expect(ADDR_LINE_WIDTH, 16'(LINE_WIDTH));
    reg_access(1'b0, ADDR_STATUS, 16'h0000, data);

    // one small frame and its flush, with reads while it runs
    fork
      send_frame();
      begin
        repeat (200) @(posedge clk);
        reg_access(1'b0, ADDR_STATUS, 16'h0000, data);
        reg_read_expect(ADDR_ID, ID_VALUE);
      end
    join
    repeat (DRAIN_CYCLES) @(posedge clk);
    reg_read_expect(ADDR_FRAMES, 16'd1);

    if (pixels_out != LINE_WIDTH * LINES)
      fail($sformatf("%0d output pixels, expected %0d", pixels_out, LINE_WIDTH * LINES));
    $display("XCHECK PASS: outputs known for %0d clk and %0d reg_clk edges after reset, %0d pixels out, reg_clk phase %0.3f ns",
             clk_checks, reg_checks, pixels_out, reg_phase);
    $finish;
  end

endmodule
