// ----------------------------------------------------------------------------
// fpf_scan_tb.sv  Scan chain test of fpf through the register port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// A speed grade names its own top and identifier.
`ifndef FPF_TOP
`define FPF_TOP fpf
`endif
`ifndef FPF_ID
`define FPF_ID 16'h4650
`endif

module fpf_scan_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam realtime CLK_PERIOD        = 8.333ns;
  localparam realtime SHIFT_PERIOD      = 40ns;
  localparam realtime REG_PERIOD        = 40ns;
  localparam realtime CORE_RESET        = 8 * REG_PERIOD;
  localparam realtime PORT_RESET        = 4 * REG_PERIOD;
  localparam realtime WATCHDOG_BASE     = 1ms;
  localparam realtime WATCHDOG_SHIFT    = 2us;

  localparam int      CHAINS            = 16;
  localparam int      MAX_FLOPS         = 2048;
  localparam int      MARKER_SHIFTS     = CHAINS;
  localparam int      EXTRA_SHIFTS      = 16;
  localparam int      MAX_SHIFTS        = 2 * (MARKER_SHIFTS + MAX_FLOPS + EXTRA_SHIFTS);
  localparam int      MAX_REGISTER_BITS = 512;
  localparam int      SHOWN_ERRORS      = 8;

  localparam int      LINE_WIDTH        = 8;
  localparam int      LINES             = 3;
  localparam int      PIXEL_SPACING     = 24;
  localparam int      STRAY_PIXELS      = 8;
  localparam int      QUIET_CYCLES      = 2000;
  localparam int      DRAIN_CYCLES      = (2 * LINE_WIDTH + 2) * PIXEL_SPACING + 200;

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_LINE_WIDTH  = 8'h01;
  localparam logic [7:0]  ADDR_STATUS      = 8'h09;
  localparam logic [7:0]  ADDR_FRAMES      = 8'h0C;
  localparam logic [7:0]  ADDR_BIST_CTRL   = 8'h10;
  localparam logic [7:0]  ADDR_BIST_STATUS = 8'h11;
  localparam logic [7:0]  ADDR_TEST_CTRL   = 8'h20;
  localparam logic [7:0]  ADDR_SCAN_IN     = 8'h21;
  localparam logic [7:0]  ADDR_SCAN_OUT    = 8'h22;
  localparam logic [15:0] ID_VALUE         = `FPF_ID;
  localparam logic [15:0] LINE_WIDTH_RESET = 16'd640;
  localparam int          STATUS_SCAN_BIT  = 3;
  localparam logic [15:0] BIST_ALL_SLOTS   = 16'h00F1;
  localparam int          BIST_POLLS       = 200;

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

  // clk runs at the shift mode's period while scan mode is on.  The port
  // clock starts at a phase drawn from the seed.
  realtime clk_half = CLK_PERIOD / 2;
  realtime reg_phase;

  initial begin
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    void'($urandom);
    reg_phase = (($urandom % 1000) / 1000.0) * REG_PERIOD;
    #(reg_phase);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  task automatic set_clk_period(input realtime period);
    @(posedge clk);
    clk_half = period / 2;
  endtask

  // --------------------------------------------------------------------------
  // Verdicts
  // --------------------------------------------------------------------------

  int checks   = 0;
  int failures = 0;

  function automatic void check(input bit passed, input string text);
    checks++;
    if (!passed)
      failures++;
    $display("%s %s", passed ? "PASS" : "FAIL", text);
  endfunction

  task automatic abort(input string reason);
    $display("FAIL %s", reason);
    $fatal(1, "SCAN FAIL: %s", reason);
  endtask

  task automatic start_watchdog(input int shifts);
    fork
      begin
        #(WATCHDOG_BASE + shifts * WATCHDOG_SHIFT);
        abort($sformatf("time-out at %0.1f us", $realtime / 1us));
      end
    join_none
  endtask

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
      if ($isunknown(reg_ack))
        abort($sformatf("reg_ack unknown in the access to 0x%02h", addr));
      @(posedge reg_clk);
      #1ns;
      waited++;
      if (waited > 40)
        abort($sformatf("no reg_ack for the %s of 0x%02h", write ? "write" : "read", addr));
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
        abort($sformatf("reg_ack still high after the access to 0x%02h", addr));
    end
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [15:0] data);
    logic [15:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(input logic [7:0] addr, output logic [15:0] data);
    reg_access(1'b0, addr, 16'h0000, data);
  endtask

  // --------------------------------------------------------------------------
  // Chain file
  // --------------------------------------------------------------------------

  // Each register entry holds a valid bit, an inversion bit, the chain, the
  // index in the chain, the register address and the bit in the read word.
  logic [15:0] length_words   [CHAINS];
  logic [31:0] register_words [MAX_REGISTER_BITS];
  int          file_length    [CHAINS];
  int          register_bits  = 0;
  int          longest        = 0;
  int          shortest       = MAX_FLOPS;

  task automatic load_chain_file();
    string lengths_path;
    string registers_path;
    int    flops = 0;
    bit    usable = 1'b1;

    if (!$value$plusargs("scan_lengths=%s", lengths_path))
      abort("no +scan_lengths file given");
    if (!$value$plusargs("scan_registers=%s", registers_path))
      abort("no +scan_registers file given");
    $readmemh(lengths_path, length_words);
    $readmemh(registers_path, register_words);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length_words[chain]) || length_words[chain] == 0 || length_words[chain] > MAX_FLOPS)
        usable = 1'b0;
      else begin
        file_length[chain] = length_words[chain];
        flops += file_length[chain];
        longest  = (file_length[chain] > longest)  ? file_length[chain] : longest;
        shortest = (file_length[chain] < shortest) ? file_length[chain] : shortest;
      end
    end
    if (!usable)
      abort($sformatf("chain lengths missing or out of range in %s", lengths_path));

    while (register_bits < MAX_REGISTER_BITS && register_words[register_bits][31] === 1'b1)
      register_bits++;

    check(1'b1, $sformatf("chain file: %0d flops in %0d chains of %0d to %0d, %0d readable at the port",
                          flops, CHAINS, shortest, longest, register_bits));
  endtask

  // --------------------------------------------------------------------------
  // Shift patterns
  // --------------------------------------------------------------------------

  // A chain's stream is a walking one over the first MARKER_SHIFTS shifts, at
  // the chain's own number, then a walking zero in a field of ones, then a
  // scrambled load pattern that differs from chain to chain.
  function automatic logic scrambled(input int chain, input int shift);
    int unsigned value;
    value = (shift * 32'h9E3779B1) ^ ((chain + 1) * 32'h85EBCA77);
    value ^= value >> 15;
    value *= 32'h2C1B3C6D;
    value ^= value >> 12;
    return value[7];
  endfunction

  function automatic logic stream_bit(input int chain, input int shift);
    if (shift < MARKER_SHIFTS)
      return shift == chain;
    if (shift < 2 * MARKER_SHIFTS)
      return shift != MARKER_SHIFTS + chain;
    return scrambled(chain, shift);
  endfunction

  // The unload after the capture shifts alternating bits, which tell every
  // flop from its neighbors, then ones.
  int unload_split;

  function automatic logic unload_bit(input int chain, input int shift);
    if (shift < unload_split)
      return 1'((shift + chain) % 2);
    return 1'b1;
  endfunction

  function automatic logic [15:0] stream_word(input bit unload, input int shift);
    logic [15:0] word;
    for (int chain = 0; chain < CHAINS; chain++)
      word[chain] = unload ? unload_bit(chain, shift) : stream_bit(chain, shift);
    return word;
  endfunction

  logic [15:0] tails [MAX_SHIFTS];
  int          shifts_done = 0;

  task automatic shift_once(input logic [15:0] heads, output logic [15:0] tail_word);
    reg_write_word(ADDR_SCAN_IN, heads);
    reg_read_word(ADDR_SCAN_OUT, tail_word);
    shifts_done++;
  endtask

  // --------------------------------------------------------------------------
  // Chain length and order
  // --------------------------------------------------------------------------

  int measured_length [CHAINS];

  task automatic check_chains(input int stream_shifts);
    int max_delay;

    max_delay = stream_shifts - 2 * MARKER_SHIFTS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown = 0;
      int fits = 0;
      int first_unknown = -1;

      for (int shift = 0; shift < stream_shifts; shift++) begin
        if ($isunknown(tails[shift][chain])) begin
          unknown++;
          if (first_unknown < 0)
            first_unknown = shift;
        end
      end

      // The length is the delay at which the tail stream repeats the head
      // stream, markers and load pattern alike, to its last bit.
      measured_length[chain] = -1;
      for (int delay = 0; delay <= max_delay; delay++) begin
        bit same = 1'b1;
        for (int shift = delay; shift < stream_shifts && same; shift++)
          same = (tails[shift][chain] === stream_bit(chain, shift - delay));
        if (same) begin
          fits++;
          measured_length[chain] = delay;
        end
      end

      if (unknown > 0)
        check(1'b0, $sformatf("chain %2d: %0d unknown bits at SCAN_OUT, the first in shift %0d",
                              chain, unknown, first_unknown));
      else if (fits == 0)
        check(1'b0, $sformatf("chain %2d: no length of 0 to %0d returns the stream intact, %0d in the chain file",
                              chain, max_delay, file_length[chain]));
      else if (fits > 1)
        check(1'b0, $sformatf("chain %2d: %0d lengths fit the stream, %0d in the chain file",
                              chain, fits, file_length[chain]));
      else
        check(measured_length[chain] == file_length[chain],
              $sformatf("chain %2d: length %0d at SCAN_OUT, %0d in the chain file, markers out at shifts %0d and %0d, %0d bits back intact",
                        chain, measured_length[chain], file_length[chain],
                        chain + measured_length[chain], MARKER_SHIFTS + chain + measured_length[chain],
                        stream_shifts - measured_length[chain]));
    end
  endtask

  task automatic check_balance();
    int low  = MAX_FLOPS;
    int high = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      low  = (measured_length[chain] < low)  ? measured_length[chain] : low;
      high = (measured_length[chain] > high) ? measured_length[chain] : high;
    end
    check(low >= 0 && high - low <= 1,
          $sformatf("chains balanced: %0d to %0d flops at SCAN_OUT", low, high));
  endtask

  // Every chained register file bit must hold the stream bit that the chain
  // file's order puts at its place.
  task automatic check_register_order(input bit unload, input int stream_shifts);
    logic [7:0] addresses [$];

    for (int entry = 0; entry < register_bits; entry++) begin
      logic [7:0] address = register_words[entry][11:4];
      if (!(address inside {addresses}))
        addresses.push_back(address);
    end

    foreach (addresses[k]) begin
      logic [15:0] data;
      int          bits   = 0;
      int          wrong  = 0;
      string       detail = "";

      reg_read_word(addresses[k], data);
      for (int entry = 0; entry < register_bits; entry++) begin
        logic [31:0] word  = register_words[entry];
        int          chain = word[27:24];
        int          index = word[23:12];
        int          bit_number = word[3:0];
        logic        expected;
        if (word[11:4] != addresses[k])
          continue;
        bits++;
        expected = word[30] ^ (unload ? unload_bit(chain, stream_shifts - 1 - index)
                                      : stream_bit(chain, stream_shifts - 1 - index));
        if (data[bit_number] !== expected) begin
          if (wrong == 0)
            detail = $sformatf(", bit %0d is %b where chain %0d index %0d was loaded with %b",
                               bit_number, data[bit_number], chain, index, expected);
          wrong++;
        end
      end
      check(wrong == 0, $sformatf("register 0x%02h reads %h: %0d of %0d chained bits in chain file order%s",
                                  addresses[k], data, bits - wrong, bits, detail));
    end
  endtask

  // --------------------------------------------------------------------------
  // Capture and unload
  // --------------------------------------------------------------------------

  task automatic check_unload(input int unload_shifts);
    int captured = 0;
    int unknown  = 0;
    int lost     = 0;
    int shown    = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < unload_shifts; shift++) begin
        logic tail = tails[shift][chain];
        if (shift < file_length[chain]) begin
          captured++;
          if ($isunknown(tail)) begin
            unknown++;
            if (shown < SHOWN_ERRORS) begin
              $display("     chain %0d index %0d unknown after capture", chain, file_length[chain] - 1 - shift);
              shown++;
            end
          end
        end else if (tail !== unload_bit(chain, shift - file_length[chain])) begin
          lost++;
        end
      end
    end
    check(unknown == 0, $sformatf("capture: %0d of %0d unloaded bits known", captured - unknown, captured));
    check(lost == 0, $sformatf("unload: %0d bits shifted in after the capture return in order, %0d wrong",
                               CHAINS * unload_shifts - captured - lost, lost));
  endtask

  // --------------------------------------------------------------------------
  // Pixel stream
  // --------------------------------------------------------------------------

  bit watching      = 1'b0;
  bit sof_sent      = 1'b0;
  int early_outputs = 0;
  int frame_outputs = 0;

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(pix_out_valid))
        abort($sformatf("pix_out_valid unknown at %0.3f ns", $realtime));
      if (pix_out_valid) begin
        if (sof_sent)
          frame_outputs++;
        else
          early_outputs++;
      end
    end
  end

  task automatic send_pixel(input int row, input int column, input bit sof, input bit eof);
    @(posedge clk);
    #1ns;
    pix_in_valid = 1'b1;
    pix_in_depth = 14'd2000 + 14'(row * 40 + column * 10);
    pix_in_amp   = 12'd800;
    pix_in_sof   = sof;
    pix_in_sol   = (column == 0);
    pix_in_eol   = (column == LINE_WIDTH - 1);
    pix_in_eof   = eof;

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
  endtask

  task automatic send_frame();
    for (int row = 0; row < LINES; row++) begin
      for (int column = 0; column < LINE_WIDTH; column++) begin
        if (row == 0 && column == 0)
          sof_sent = 1'b1;
        send_pixel(row, column, (row == 0) && (column == 0), (row == LINES - 1) && (column == LINE_WIDTH - 1));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    logic [15:0] data;
    int          stream_shifts;
    int          unload_shifts;
    realtime     exit_time;

    load_chain_file();
    stream_shifts = 2 * MARKER_SHIFTS + longest + EXTRA_SHIFTS;
    unload_split  = longest + EXTRA_SHIFTS;
    unload_shifts = 2 * unload_split;
    start_watchdog(stream_shifts + unload_shifts);

    // both resets, each for its minimum length
    #1ns;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(PORT_RESET);
    reg_rst_n = 1'b1;
    #(CORE_RESET - PORT_RESET);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    reg_read_word(ADDR_ID, data);
    check(data === ID_VALUE, $sformatf("register port: ID reads %h", data));

    // The capture registers take the SRAM outputs, which are unknown until
    // a read, so the BIST runs first and leaves every SRAM output known.
    reg_write_word(ADDR_BIST_CTRL, BIST_ALL_SLOTS);
    for (int poll = 0; poll < BIST_POLLS; poll++) begin
      reg_read_word(ADDR_BIST_STATUS, data);
      if (data[0] !== 1'b1)
        break;
      repeat (100) @(posedge clk);
    end
    check(data[2:0] === 3'b010, $sformatf("memory BIST over all slots before scan: BIST_STATUS reads %h", data));

    // scan mode, then shift clock
    reg_write_word(ADDR_TEST_CTRL, 16'h0001);
    reg_read_word(ADDR_STATUS, data);
    check(data[STATUS_SCAN_BIT] === 1'b1, $sformatf("scan mode entered: STATUS reads %h", data));
    set_clk_period(SHIFT_PERIOD);

    // walking one, walking zero, load pattern
    for (int shift = 0; shift < stream_shifts; shift++)
      shift_once(stream_word(1'b0, shift), tails[shift]);
    check_chains(stream_shifts);
    check_balance();
    check_register_order(1'b0, stream_shifts);

    // one capture, then unload with alternating bits and ones behind
    reg_write_word(ADDR_TEST_CTRL, 16'h0003);
    for (int shift = 0; shift < unload_shifts; shift++) begin
      shift_once(stream_word(1'b1, shift), tails[shift]);
      if (shift == unload_split - 1)
        check_register_order(1'b1, unload_split);
    end
    check_unload(unload_shifts);

    // Every chained flop holds 1 when scan mode is left, so any pipeline
    // valid that the exit reset missed would reach pix_out_valid.
    set_clk_period(CLK_PERIOD);
    reg_write_word(ADDR_TEST_CTRL, 16'h0000);
    exit_time = $realtime;
    watching  = 1'b1;
    reg_read_word(ADDR_STATUS, data);
    check(data[STATUS_SCAN_BIT] === 1'b0, $sformatf("scan mode left: STATUS reads %h", data));
    reg_read_word(ADDR_LINE_WIDTH, data);
    check(data === LINE_WIDTH_RESET, $sformatf("LINE_WIDTH reads %0d after scan mode, reset value %0d", data, LINE_WIDTH_RESET));

    // pixels without pix_in_sof give no output
    for (int column = 0; column < STRAY_PIXELS; column++)
      send_pixel(1, column, 1'b0, 1'b0);
    while ($realtime - exit_time < QUIET_CYCLES * CLK_PERIOD)
      @(posedge clk);
    check(early_outputs == 0, $sformatf("no pix_out_valid before pix_in_sof: %0d outputs in %0d cycles after scan mode, %0d stray pixels sent",
                                        early_outputs, QUIET_CYCLES, STRAY_PIXELS));

    // one small frame
    reg_write_word(ADDR_LINE_WIDTH, 16'(LINE_WIDTH));
    send_frame();
    repeat (DRAIN_CYCLES) @(posedge clk);
    check(frame_outputs == LINE_WIDTH * LINES,
          $sformatf("frame after scan mode: %0d of %0d pixels out", frame_outputs, LINE_WIDTH * LINES));
    reg_read_word(ADDR_FRAMES, data);
    check(data === 16'd1, $sformatf("FRAME_COUNT reads %0d", data));

    if (failures == 0) begin
      $display("SCAN PASS: %0d checks, %0d shifts, %0.1f us simulated, reg_clk phase %0.3f ns",
               checks, shifts_done, $realtime / 1us, reg_phase);
      $finish;
    end
    $fatal(1, "SCAN FAIL: %0d of %0d checks failed", failures, checks);
  end

endmodule
