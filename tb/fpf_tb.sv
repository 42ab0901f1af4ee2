// ----------------------------------------------------------------------------
// fpf_tb.sv  Self-checking top-level testbench of fpf
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fpf_tb;

  import fpf_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        reg_clk       = 1'b0;
  logic        rst_n         = 1'b0;
  logic        reg_rst_n     = 1'b0;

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

  fpf dut (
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
  // Run state
  // --------------------------------------------------------------------------

  typedef struct {
    window_t     window;
    longint      due;
    bit          known;
    logic [1:0]  code;
    logic [13:0] depth;
  } expect_t;

  typedef struct {
    bit          acked;
    logic [15:0] rdata;
    longint      req_ps;
    longint      ack_ps;
    longint      req_cycle;
    longint      ack_cycle;
  } access_t;

  localparam longint RESET_CORE_PS = 320000;
  localparam longint RESET_PORT_PS = 160000;
  localparam int     BIST_SLOT_CYCLES = 10 * 512;

  string       test_name       = "";
  bit          verbose         = 1'b0;
  int          errors          = 0;
  int          timing_errors   = 0;
  longint      cycle           = 0;
  bit          judge_outputs   = 1'b0;
  bit          judge_port      = 1'b0;
  bit          scan_mode_on    = 1'b0;

  real         clk_period_ns   = 8.333;
  longint      clk_period_ps   = 8333;
  longint      clk_high_ps     = 4167;
  longint      clk_first_ps    = 1000;
  longint      reg_period_ps   = 40000;
  longint      reg_first_ps    = 3000;

  stream_model model;
  pixel_t      pixel_queue[$];
  expect_t     expected[$];
  int          frame_case[int];
  bit          replay_active      = 1'b0;
  int          replay_first_frame = 0;
  longint      uncertain_from     = -1;

  longint      outputs_checked    = 0;
  longint      first_output_cycle = -1;
  longint      last_output_cycle  = -1;
  longint      last_output_ps     = 0;
  longint      latency_min        = 0;
  longint      latency_max        = 0;
  longint      pixels_driven      = 0;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors == 25)
      $display("ERROR limit of printed messages reached");
  endfunction

  // Read $realtime into a variable first, since the simulator rounds it to the
  // time unit inside a longer expression.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // clk cycle that contains a time
  function automatic longint cycle_at(longint time_ps);
    if (time_ps < clk_first_ps)
      return 0;
    return (time_ps - clk_first_ps) / clk_period_ps + 1;
  endfunction

  function automatic longint next_reg_negedge(longint time_ps);
    longint first_negedge;
    first_negedge = reg_first_ps + reg_period_ps / 2;
    if (time_ps <= first_negedge)
      return first_negedge;
    return first_negedge + ((time_ps - first_negedge + reg_period_ps - 1) / reg_period_ps) * reg_period_ps;
  endfunction

  task automatic wait_until_ps(longint time_ps);
    longint delay;
    delay = time_ps - now_ps();
    if (delay > 0)
      #(real'(delay) / 1000.0);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    wait_cycle(cycle + count);
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  task automatic run_clk();
    #(real'(clk_first_ps) / 1000.0);
    forever begin
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
      #(real'(clk_period_ps - clk_high_ps) / 1000.0);
    end
  endtask

  task automatic run_reg_clk();
    #(real'(reg_first_ps) / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #(real'(reg_period_ps / 2) / 1000.0);
      reg_clk = 1'b0;
      #(real'(reg_period_ps / 2) / 1000.0);
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Pixel driver and output checker
  // --------------------------------------------------------------------------

  function automatic void drive_idle();
    pix_in_valid = 1'b0;
    pix_in_depth = 14'($urandom);
    pix_in_amp   = 12'($urandom);
    {pix_in_sof, pix_in_sol, pix_in_eol, pix_in_eof} = 4'($urandom);
  endfunction

  function automatic void drive_pixel();
    pixel_t pixel;
    int     frame_before;

    while (pixel_queue.size() > 0 && pixel_queue[0].cycle < cycle) begin
      fail($sformatf("pixel for cycle %0d was scheduled too late", pixel_queue[0].cycle));
      void'(pixel_queue.pop_front());
    end

    model.uncertain = uncertain_from >= 0 && cycle >= uncertain_from;
    if (pixel_queue.size() == 0 || pixel_queue[0].cycle != cycle) begin
      drive_idle();
      model.advance(cycle);
      return;
    end

    pixel = pixel_queue.pop_front();
    pix_in_valid = 1'b1;
    pix_in_depth = pixel.depth;
    pix_in_amp   = pixel.amp;
    pix_in_sof   = pixel.sof;
    pix_in_sol   = pixel.sol;
    pix_in_eol   = pixel.eol;
    pix_in_eof   = pixel.eof;
    pixels_driven++;

    frame_before = model.frame;
    model.pixel(cycle, pixel);
    if (model.frame != frame_before)
      frame_case[model.frame] = replay_active ? model.frame - replay_first_frame : -1;
    if (verbose && model.frame != frame_before)
      $display("%0.3f ns cycle %0d: frame %0d starts with W = %0d", $realtime, cycle, model.frame, model.width);
  endfunction

  function automatic void collect_windows();
    expect_t item;
    longint  key;
    while (model.windows.size() > 0) begin
      item.window = model.windows.pop_front();
      item.due    = item.window.cycle + LATENCY;
      item.known  = 1'b0;
      item.code   = 2'd0;
      item.depth  = 14'd0;
      if (frame_case.exists(item.window.frame) && frame_case[item.window.frame] >= 0) begin
        key = position_key(frame_case[item.window.frame], item.window.row, item.window.column);
        if (case_data.exists(key)) begin
          item.known = 1'b1;
          item.code  = case_data[key][15:14];
          item.depth = case_data[key][13:0];
        end
      end
      expected.push_back(item);
    end
  endfunction

  function automatic string describe(expect_t item);
    return $sformatf("pixel (%0d, %0d) of frame %0d completed at cycle %0d", item.window.row,
                     item.window.column, item.window.frame, item.window.cycle);
  endfunction

  function automatic void compare_output(expect_t item);
    logic [3:0] markers;
    longint     latency;

    markers = {pix_out_sof, pix_out_sol, pix_out_eol, pix_out_eof};
    assert (markers == item.window.markers)
      else fail($sformatf("%s: markers %b, expected %b", describe(item), markers, item.window.markers));

    if (item.known) begin
      assert (pix_out_code == item.code && pix_out_depth == item.depth)
        else fail($sformatf("%s: code %0d depth %0d, expected code %0d depth %0d", describe(item),
                            pix_out_code, pix_out_depth, item.code, item.depth));
    end else begin
      if (item.window.by_overrun)
        assert (pix_out_code == 2'd3)
          else fail($sformatf("%s: window completed by an overrun left with code %0d", describe(item), pix_out_code));
      if (!item.window.by_overrun && !item.window.center_valid && !item.window.center_unsure)
        assert (pix_out_code == 2'd3)
          else fail($sformatf("%s: invalid center left with code %0d", describe(item), pix_out_code));
      if (pix_out_code == 2'd0 && item.window.center_valid && !item.window.center_unsure)
        assert (pix_out_depth == item.window.center_depth)
          else fail($sformatf("%s: passed with depth %0d, input was %0d", describe(item), pix_out_depth,
                              item.window.center_depth));
      if (pix_out_code >= 2'd2)
        assert (pix_out_depth == 14'd0)
          else fail($sformatf("%s: code %0d with depth %0d", describe(item), pix_out_code, pix_out_depth));
    end

    latency = cycle - item.window.cycle;
    if (outputs_checked == 0) begin
      latency_min        = latency;
      latency_max        = latency;
      first_output_cycle = cycle;
    end
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    last_output_cycle = cycle;
    last_output_ps    = now_ps();
    outputs_checked++;
  endfunction

  function automatic void check_output();
    expect_t item;

    if (!judge_outputs)
      return;

    if (!rst_n) begin
      assert (!pix_out_valid) else fail("pix_out_valid high while rst_n is low");
      return;
    end

    while (expected.size() > 0 && expected[0].due < cycle) begin
      if (!expected[0].window.optional)
        fail($sformatf("%s: never checked", describe(expected[0])));
      void'(expected.pop_front());
    end

    if (expected.size() > 0 && expected[0].due == cycle) begin
      item = expected.pop_front();
      if (pix_out_valid) begin
        compare_output(item);
      end else if (!item.window.optional) begin
        timing_errors++;
        fail($sformatf("%s: no output at cycle %0d (latency %0d)", describe(item), cycle, LATENCY));
      end
    end else if (pix_out_valid) begin
      timing_errors++;
      if (expected.size() > 0)
        fail($sformatf("unexpected output pixel; next expected is %s, due at cycle %0d (latency here %0d)",
                       describe(expected[0]), expected[0].due, cycle - expected[0].window.cycle));
      else
        fail("unexpected output pixel; none is expected");
    end
  endfunction

  always @(negedge clk) begin
    if (model != null) begin
      drive_pixel();
      collect_windows();
      check_output();
    end
  end

  function automatic void drop_expected_from(longint from_cycle);
    while (expected.size() > 0 && expected[$].due >= from_cycle)
      void'(expected.pop_back());
  endfunction

  task automatic wait_outputs_drained(longint limit_cycles);
    longint start;
    start = cycle;
    while ((expected.size() > 0 || model.windows.size() > 0) && cycle < start + limit_cycles)
      @(negedge clk);
    assert (expected.size() == 0) else fail($sformatf("%0d expected output pixels did not leave", expected.size()));
  endtask

  task automatic wait_stream_done(longint limit_cycles);
    longint start;
    start = cycle;
    while ((pixel_queue.size() > 0 || model.busy()) && cycle < start + limit_cycles)
      @(negedge clk);
    assert (pixel_queue.size() == 0 && !model.busy()) else fail("stream did not finish in time");
    wait_outputs_drained(LATENCY + 10);
  endtask

  // --------------------------------------------------------------------------
  // Register port master and monitor
  // --------------------------------------------------------------------------

  bit     port_busy             = 1'b0;
  int     port_next_ticket      = 0;
  int     port_serving          = 0;
  bit     master_abort          = 1'b0;
  bit     master_waiting        = 1'b0;
  bit     master_in_reset       = 1'b0;
  longint transfers             = 0;
  longint transfers_since_reset = 0;
  longint acks_seen             = 0;
  longint core_release_ps       = 0;
  int     reset_epoch           = 0;

  function automatic bit at_reg_negedge();
    return now_ps() == next_reg_negedge(now_ps());
  endfunction

  function automatic void randomize_port_lines();
    reg_write = 1'($urandom);
    reg_addr  = 8'($urandom);
    reg_wdata = 16'($urandom);
  endfunction

  // The port is handed out in the order of asking.
  task automatic acquire_port();
    int ticket;
    ticket = port_next_ticket;
    port_next_ticket++;
    while (ticket != port_serving)
      @(negedge reg_clk);
    port_busy = 1'b1;
  endtask

  function automatic void release_port();
    port_busy = 1'b0;
    port_serving++;
  endfunction

  // One access by the owner of the port. A start_ps of 0 starts at the next
  // reg_clk falling edge.
  task automatic owned_access(input bit write, input logic [7:0] addr, input logic [15:0] wdata,
                              input longint start_ps, output access_t result);
    int waited;

    result.acked     = 1'b0;
    result.rdata     = '0;
    result.req_ps    = 0;
    result.ack_ps    = 0;
    result.req_cycle = 0;
    result.ack_cycle = 0;

    if (start_ps > 0)
      wait_until_ps(start_ps);
    else if (!at_reg_negedge())
      @(negedge reg_clk);
    while (reg_ack || master_in_reset)
      @(negedge reg_clk);

    reg_write        = write;
    reg_addr         = addr;
    reg_wdata        = write ? wdata : 16'($urandom);
    reg_req          = 1'b1;
    master_abort     = 1'b0;
    master_waiting   = 1'b1;
    result.req_ps    = now_ps();
    result.req_cycle = cycle;

    // an acknowledge counts when the block raised it against a held request
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack && req_at_edge) begin
        result.acked     = 1'b1;
        result.rdata     = reg_rdata;
        result.ack_ps    = now_ps();
        result.ack_cycle = cycle;
        break;
      end
      if (master_abort)
        break;
      waited++;
      if (waited == 600) begin
        fail($sformatf("no reg_ack for %s of address %h", write ? "a write" : "a read", addr));
        break;
      end
    end

    reg_req        = 1'b0;
    master_waiting = 1'b0;
    randomize_port_lines();
    if (verbose)
      $display("%0.3f ns cycle %0d: %s %h %h from %0.3f ns%s", $realtime, cycle, write ? "write" : "read", addr,
               write ? wdata : result.rdata, real'(result.req_ps) / 1000.0, result.acked ? "" : ", not acknowledged");

    if (result.acked) begin
      transfers++;
      transfers_since_reset++;
      if (write) begin
        assert (result.rdata == 16'h0000)
          else fail($sformatf("write of address %h acknowledged with reg_rdata %h, not 0", addr, result.rdata));
        if (rst_n && result.ack_ps > core_release_ps && !(scan_mode_on && addr >= ADDR_LINE_WIDTH && addr <= ADDR_DECISION))
          model.write_register(addr, wdata);
      end
      waited = 0;
      while (reg_ack && waited < 50) begin
        @(negedge reg_clk);
        waited++;
      end
    end
  endtask

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [15:0] wdata,
                            input longint start_ps, output access_t result);
    acquire_port();
    owned_access(write, addr, wdata, start_ps, result);
    release_port();
  endtask

  task automatic reg_write_checked(input logic [7:0] addr, input logic [15:0] data);
    access_t result;
    reg_access(1'b1, addr, data, 0, result);
    assert (result.acked) else fail($sformatf("write of address %h was not acknowledged", addr));
  endtask

  task automatic reg_read_value(input logic [7:0] addr, output logic [15:0] data);
    access_t result;
    reg_access(1'b0, addr, 16'h0000, 0, result);
    assert (result.acked) else fail($sformatf("read of address %h was not acknowledged", addr));
    data = result.rdata;
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [15:0] value, input string what);
    logic [15:0] data;
    reg_read_value(addr, data);
    assert (data == value)
      else fail($sformatf("%s: address %h reads %h, expected %h", what, addr, data, value));
  endtask

  // Request as the block sampled it, for the acknowledge rules
  logic req_at_edge     = 1'b0;
  logic ack_before      = 1'b0;
  int   ack_late        = 0;
  int   reset_edges     = 0;

  always @(posedge reg_clk) begin
    req_at_edge <= reg_req;
    if (!rst_n || !reg_rst_n)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;
  end

  always @(negedge reg_clk) begin
    if (judge_port) begin
      // a request withdrawn by a reset may still see the acknowledge in the
      // first two edges of that reset
      if (reg_ack && !ack_before && req_at_edge)
        acks_seen++;
      if (reg_ack && !ack_before && !req_at_edge)
        assert ((!rst_n || !reg_rst_n) && reset_edges < 2) else fail("reg_ack rose with no request held");
      if (reg_ack && !req_at_edge)
        ack_late++;
      else
        ack_late = 0;
      assert (ack_late < 2) else fail("reg_ack still high two reg_clk edges after reg_req fell");
      if (reset_edges >= 2)
        assert (!reg_ack) else fail("reg_ack high two reg_clk edges after a reset was asserted");
    end
    ack_before = reg_ack;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  bit traffic_ready     = 1'b0;
  int resets_in_traffic = 0;

  function automatic void core_reset_on();
    if (verbose)
      $display("%0.3f ns cycle %0d: rst_n low", $realtime, cycle);
    rst_n = 1'b0;
    model.reset_registers();
    model.reset_state();
    model.hold = 1'b1;
    uncertain_from = -1;
    drop_expected_from(cycle);
    pixel_queue.delete();
    replay_active = 1'b0;
    traffic_ready = 1'b0;
    transfers_since_reset = 0;
    reset_epoch++;
  endfunction

  function automatic void core_reset_off();
    if (verbose)
      $display("%0.3f ns cycle %0d: rst_n high", $realtime, cycle);
    rst_n = 1'b1;
    core_release_ps = now_ps();
    model.hold = 1'b0;
    transfers_since_reset = 0;
  endfunction

  // A master that withdraws its request is reset with the port and starts no
  // new access before reg_rst_n rises again.
  function automatic void port_reset_on(bit abort);
    if (verbose)
      $display("%0.3f ns cycle %0d: reg_rst_n low%s", $realtime, cycle, abort && master_waiting ? ", request withdrawn" : "");
    reg_rst_n = 1'b0;
    if (abort && master_waiting) begin
      reg_req = 1'b0;
      master_abort = 1'b1;
    end
    master_in_reset = abort;
    transfers_since_reset = 0;
  endfunction

  function automatic void port_reset_off();
    if (verbose)
      $display("%0.3f ns cycle %0d: reg_rst_n high", $realtime, cycle);
    reg_rst_n = 1'b1;
    master_in_reset = 1'b0;
    transfers_since_reset = 0;
  endfunction

  task automatic pulse_core_reset(longint length_ps);
    if (expected.size() > 0)
      resets_in_traffic++;
    core_reset_on();
    #(real'(length_ps) / 1000.0);
    core_reset_off();
  endtask

  task automatic pulse_port_reset(longint length_ps, bit abort);
    port_reset_on(abort);
    #(real'(length_ps) / 1000.0);
    port_reset_off();
  endtask

  // --------------------------------------------------------------------------
  // Fixed cases
  // --------------------------------------------------------------------------

  localparam int CASE_WORDS = 20000;

  logic [23:0] cfg_mem [0:255];
  logic [47:0] stim_mem [0:CASE_WORDS-1];
  logic [47:0] expect_mem [0:CASE_WORDS-1];
  logic [15:0] counts_mem [0:1];
  logic [47:0] writes_mem [0:63];

  string       case_dir = "tests/cases";
  string       case_name = "";
  logic [23:0] case_cfg[$];
  pixel_t      case_stim[$];
  logic [47:0] case_expect[$];
  logic [15:0] case_data[longint];
  int          case_frame_first[$];
  int          case_frame_last[$];
  int          case_widths[$];
  longint      case_write_cycle[$];
  logic [23:0] case_write_word[$];
  longint      case_write_deadline[$];
  int          case_overruns      = 0;
  int          case_marker_errors = 0;
  int          case_frames        = 0;
  bit          case_has_counts    = 1'b0;
  logic [15:0] case_counts[2];
  longint      stream_base        = 0;

  function automatic void load_case(string name);
    string prefix;
    pixel_t pixel;
    logic [47:0] word;

    case_name = name;
    prefix = {case_dir, "/", name};
    foreach (cfg_mem[i])
      cfg_mem[i] = '1;
    foreach (stim_mem[i])
      stim_mem[i] = '1;
    foreach (expect_mem[i])
      expect_mem[i] = '1;
    counts_mem[0] = '1;
    counts_mem[1] = '1;
    foreach (writes_mem[i])
      writes_mem[i] = '1;

    $readmemh({prefix, ".cfg"}, cfg_mem);
    $readmemh({prefix, ".stim"}, stim_mem);
    $readmemh({prefix, ".expect"}, expect_mem);
    $readmemh({prefix, ".counts"}, counts_mem);
    $readmemh({prefix, ".writes"}, writes_mem);

    case_cfg.delete();
    foreach (cfg_mem[i]) begin
      if (cfg_mem[i] == 24'hFFFFFF)
        break;
      case_cfg.push_back(cfg_mem[i]);
    end

    case_stim.delete();
    pixel.cycle = 0;
    foreach (stim_mem[i]) begin
      word = stim_mem[i];
      if (word == 48'hFFFF_FFFF_FFFF)
        break;
      assert (word[31:30] == 2'b00) else fail($sformatf("%s.stim word %0d has bits 31:30 set", name, i));
      pixel.cycle += longint'(word[47:32]);
      pixel.sof   = word[29];
      pixel.sol   = word[28];
      pixel.eol   = word[27];
      pixel.eof   = word[26];
      pixel.amp   = word[25:14];
      pixel.depth = word[13:0];
      case_stim.push_back(pixel);
    end

    case_write_cycle.delete();
    case_write_word.delete();
    foreach (writes_mem[i]) begin
      if (writes_mem[i] == 48'hFFFF_FFFF_FFFF)
        break;
      case_write_cycle.push_back(longint'(writes_mem[i][47:24]));
      case_write_word.push_back(writes_mem[i][23:0]);
    end

    case_expect.delete();
    foreach (expect_mem[i]) begin
      if (expect_mem[i] == 48'hFFFF_FFFF_FFFF)
        break;
      case_expect.push_back(expect_mem[i]);
    end

    case_has_counts = counts_mem[0] != 16'hFFFF || counts_mem[1] != 16'hFFFF;
    case_counts[0] = counts_mem[0];
    case_counts[1] = counts_mem[1];

    assert (case_stim.size() > 0 && case_stim.size() < CASE_WORDS - 1)
      else fail($sformatf("case %s has %0d input pixels", name, case_stim.size()));
    assert (case_expect.size() > 0 && case_expect.size() < CASE_WORDS - 1)
      else fail($sformatf("case %s has %0d output pixels", name, case_expect.size()));
    assert (case_has_counts) else fail($sformatf("%s.counts is missing", name));
  endfunction

  // Runs the stream model over the whole case, checks it against the
  // expected file, and keeps the data of every pixel by its position.
  function automatic void prepare_case();
    stream_model offline;
    int          widths[$];
    int          start;
    int          frame_before;
    int          ended_before;
    window_t     window;
    logic [47:0] word;
    int          shown;
    int          next_write;

    offline = new();
    foreach (case_cfg[i])
      offline.write_register(case_cfg[i][23:16], case_cfg[i][15:0]);

    // width of each expected frame, from its first eol
    start = -1;
    foreach (case_expect[i]) begin
      word = case_expect[i];
      if (word[19]) begin
        start = i;
        widths.push_back(0);
      end
      if (word[17] && start >= 0 && widths[$] == 0)
        widths[$] = i - start + 1;
    end

    case_widths = widths;
    offline.planning = 1'b1;
    offline.plan_schedule = case_write_cycle.size() == 0;
    offline.planned_width = widths;
    case_frame_first.delete();
    case_frame_last.delete();
    next_write = 0;
    foreach (case_stim[i]) begin
      // a write takes effect some cycles after its start
      while (next_write < case_write_cycle.size() && case_write_cycle[next_write] + 32 <= case_stim[i].cycle) begin
        offline.write_register(case_write_word[next_write][23:16], case_write_word[next_write][15:0]);
        next_write++;
      end
      frame_before = offline.frame;
      ended_before = offline.frames_ended;
      offline.pixel(case_stim[i].cycle, case_stim[i]);
      if (offline.frame != frame_before)
        case_frame_first.push_back(i);
      if (offline.frames_ended != ended_before)
        case_frame_last.push_back(i);
    end
    offline.advance(64'h0FFF_FFFF_FFFF);

    foreach (offline.plan_errors[i])
      fail($sformatf("case %s: %s", case_name, offline.plan_errors[i]));

    assert (offline.windows.size() == case_expect.size())
      else fail($sformatf("case %s: the stream completes %0d windows, %s.expect has %0d", case_name,
                          offline.windows.size(), case_name, case_expect.size()));

    case_data.delete();
    shown = 0;
    foreach (case_expect[i]) begin
      if (i >= offline.windows.size())
        break;
      window = offline.windows[i];
      word = case_expect[i];
      if ((longint'(word[47:24]) != window.cycle || word[19:16] != window.markers) && shown < 5) begin
        fail($sformatf("case %s output %0d: expected file has event cycle %0d markers %b, stream gives (%0d, %0d) at %0d markers %b",
                       case_name, i, word[47:24], word[19:16], window.row, window.column, window.cycle, window.markers));
        shown++;
      end
      case_data[position_key(window.frame, window.row, window.column)] = {word[21:20], word[13:0]};
    end

    // writes derived from the frame widths where the case gives none
    foreach (offline.width_write_cycle[i]) begin
      case_write_cycle.push_back(offline.width_write_cycle[i]);
      case_write_word.push_back({ADDR_LINE_WIDTH, 16'(offline.width_write_value[i])});
    end
    case_write_deadline.delete();
    foreach (case_write_cycle[i]) begin
      case_write_deadline.push_back(-1);
      foreach (offline.latch_cycles[k])
        if (offline.latch_cycles[k] > case_write_cycle[i] && case_write_deadline[i] < 0)
          case_write_deadline[i] = offline.latch_cycles[k];
    end
    case_overruns       = offline.overruns;
    case_marker_errors  = offline.marker_errors;
    case_frames         = offline.frames_ended;

    if (case_has_counts) begin
      assert (int'(case_counts[0]) == case_overruns && int'(case_counts[1]) == case_marker_errors)
        else fail($sformatf("case %s: counts file gives %0d overruns and %0d marker errors, the stream %0d and %0d",
                            case_name, case_counts[0], case_counts[1], case_overruns, case_marker_errors));
    end
  endfunction

  task automatic apply_case_cfg();
    foreach (case_cfg[i])
      reg_write_checked(case_cfg[i][23:16], case_cfg[i][15:0]);
  endtask

  task automatic schedule_writes(longint base);
    access_t result;
    foreach (case_write_cycle[i]) begin
      wait_cycle(base + case_write_cycle[i]);
      reg_access(1'b1, case_write_word[i][23:16], case_write_word[i][15:0], 0, result);
      assert (result.acked) else fail($sformatf("write %h of the stream was not acknowledged", case_write_word[i]));
      if (case_write_deadline[i] >= 0)
        assert (result.ack_cycle + 8 < base + case_write_deadline[i])
          else fail($sformatf("write %h was not done before the sof at stream cycle %0d", case_write_word[i],
                              case_write_deadline[i]));
    end
  endtask

  // Plays the case from the next cycle on, with its register writes first.
  task automatic play_case(bit with_cfg);
    if (with_cfg)
      apply_case_cfg();
    wait_cycles(1);
    stream_base = cycle + 1;
    replay_first_frame = model.frame + 1;
    replay_active = 1'b1;
    foreach (case_stim[i]) begin
      pixel_t pixel;
      pixel = case_stim[i];
      pixel.cycle += stream_base;
      pixel_queue.push_back(pixel);
    end
    fork
      schedule_writes(stream_base);
      wait_stream_done(case_stim[$].cycle + 4 * 1026 * SPACING + 200);
    join
    replay_active = 1'b0;
  endtask

  // STATUS [1:0] against the stream, read where neither bit is about to change
  int status_checks = 0;

  function automatic logic [1:0] stream_status();
    return {model.flush_end >= cycle, model.in_frame};
  endfunction

  task automatic probe_status(longint spacing, ref bit running);
    access_t    result;
    logic [1:0] state_bits;
    int         frame;
    int         ended;
    longint     flush_end;
    while (running) begin
      wait_cycles(int'(spacing) + $urandom_range(0, 40));
      if (!running)
        break;
      state_bits = stream_status();
      frame = model.frame;
      ended = model.frames_ended;
      flush_end = model.flush_end;
      reg_access(1'b0, ADDR_STATUS, 16'h0000, 0, result);
      if (!result.acked || state_bits != stream_status() || frame != model.frame || ended != model.frames_ended)
        continue;
      if (flush_end >= result.req_cycle - 8 && flush_end <= result.ack_cycle + 8)
        continue;
      if (model.flush_end >= result.req_cycle - 8 && model.flush_end <= result.ack_cycle + 8)
        continue;
      status_checks++;
      assert (result.rdata[1:0] == state_bits)
        else fail($sformatf("STATUS %h, expected frame active %0d and flush running %0d", result.rdata,
                            state_bits[0], state_bits[1]));
    end
  endtask

  task automatic check_counters(int overruns, int marker_errors, int frames, string what);
    reg_expect(ADDR_OVERRUN_COUNT, 16'(overruns), {what, ": OVERRUN_COUNT"});
    reg_expect(ADDR_MARKER_ERRORS, 16'(marker_errors), {what, ": MARKER_ERRORS"});
    reg_expect(ADDR_FRAME_COUNT, 16'(frames), {what, ": FRAME_COUNT"});
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  bit traffic_on = 1'b0;

  function automatic pixel_t scene_pixel(int row, int column, int width, int height, int base_depth);
    pixel_t pixel;
    int     depth;
    pixel.sof = row == 0 && column == 0;
    pixel.sol = column == 0;
    pixel.eol = column == width - 1;
    pixel.eof = row == height - 1 && column == width - 1;
    depth = base_depth + 3 * column - 2 * row + $urandom_range(0, 4);
    if ($urandom_range(0, 19) == 0)
      depth += 1500;
    if ($urandom_range(0, 19) == 0)
      depth = 0;
    pixel.depth = 14'(depth);
    pixel.amp = 12'($urandom_range(400, 3000));
    if ($urandom_range(0, 24) == 0)
      pixel.amp = 12'($urandom_range(0, 15));
    return pixel;
  endfunction

  task automatic push_pixel(pixel_t pixel);
    pixel_queue.push_back(pixel);
  endtask

  // W = 8 frames whenever traffic_ready is set, stray pixels otherwise
  task automatic traffic_generator();
    longint next;
    int     epoch;
    int     height;
    int     base_depth;
    pixel_t pixel;
    bit     broken;

    next = cycle + SPACING;
    while (traffic_on) begin
      if (!traffic_ready) begin
        next += SPACING + $urandom_range(0, 20);
        pixel = scene_pixel(1, 1, 8, 3, 4000);
        pixel.cycle = next;
        push_pixel(pixel);
        wait_cycle(next);
        continue;
      end
      epoch = reset_epoch;
      height = 3 + $urandom_range(0, 2);
      base_depth = $urandom_range(800, 12000);
      broken = 1'b0;
      for (int row = 0; row < height && !broken; row++) begin
        for (int column = 0; column < 8 && !broken; column++) begin
          next += SPACING + (($urandom_range(0, 3) == 0) ? $urandom_range(1, 12) : 0);
          pixel = scene_pixel(row, column, 8, height, base_depth);
          pixel.cycle = next;
          push_pixel(pixel);
          wait_cycle(next);
          broken = epoch != reset_epoch || !traffic_on || !traffic_ready;
        end
      end
      next += $urandom_range(0, 80);
    end
  endtask

  // --------------------------------------------------------------------------
  // Runs with the fixed cases
  // --------------------------------------------------------------------------

  task automatic run_case_test(string name);
    bit probing;
    load_case(name);
    prepare_case();
    apply_case_cfg();
    probing = 1'b1;
    fork
      begin
        play_case(1'b0);
        probing = 1'b0;
      end
      // the stress run stays free of register traffic for its power figure
      if (name != "workload")
        probe_status(name == "small" || name == "overrun" ? 150 : 2000, probing);
    join
    if (status_checks > 0)
      $display("%0d STATUS reads checked against the stream", status_checks);
    check_counters(case_overruns, case_marker_errors, case_frames, name);
    if (case_has_counts) begin
      reg_expect(ADDR_OVERRUN_COUNT, case_counts[0], {"OVERRUN_COUNT against ", name, ".counts"});
      reg_expect(ADDR_MARKER_ERRORS, case_counts[1], {"MARKER_ERRORS against ", name, ".counts"});
    end
    assert (outputs_checked == case_expect.size())
      else fail($sformatf("%0d output pixels checked, %0d expected", outputs_checked, case_expect.size()));

    if (name == "workload") begin
      assert (case_overruns == 0) else fail("the workload has overruns");
      if (outputs_checked > 1)
        $display("FIGURE cycles_per_pixel %0.3f",
                 real'(last_output_cycle - first_output_cycle) / real'(outputs_checked - 1));
      $display("FIGURE stress_start_ns %0.1f", real'(clk_first_ps + (stream_base - 1) * clk_period_ps) / 1000.0);
      $display("FIGURE stress_end_ns %0.1f", real'(last_output_ps) / 1000.0);
    end
  endtask

  // --------------------------------------------------------------------------
  // registers: reset values, read-back, clamps, unmapped space, counters
  // --------------------------------------------------------------------------

  localparam logic [7:0]  PARAMETERS [8] = '{ADDR_LINE_WIDTH, ADDR_THR_SCALE, ADDR_AMP_MIN, ADDR_WEIGHT_LO,
                                            ADDR_WEIGHT_HI, ADDR_MIN_SUPPORT, ADDR_DET_FLOOR, ADDR_DECISION};
  localparam logic [7:0]  READ_ONLY  [6] = '{ADDR_ID, ADDR_STATUS, ADDR_BIST_STATUS, ADDR_BIST_FAIL,
                                            ADDR_BIST_FAIL_ADDR, ADDR_SCAN_OUT};
  localparam logic [15:0] PATTERNS   [4] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
  localparam logic [15:0] WIDTHS     [11] = '{16'd0, 16'd1, 16'd7, 16'd8, 16'd9, 16'd640, 16'd1023, 16'd1024,
                                             16'd1025, 16'd2047, 16'hFFFF};

  task automatic expect_reset_values(string what);
    for (int addr = 0; addr < 256; addr++)
      if (is_mapped(8'(addr)))
        reg_expect(8'(addr), reset_value(8'(addr)), what);
  endtask

  // Pushes a W = 8 frame and returns the cycle of its last pixel.
  task automatic push_frame(input longint start, input int height, input int gap, output longint last);
    pixel_t pixel;
    int     base_depth;
    base_depth = $urandom_range(800, 12000);
    last = start;
    for (int row = 0; row < height; row++)
      for (int column = 0; column < 8; column++) begin
        pixel = scene_pixel(row, column, 8, height, base_depth);
        pixel.cycle = last;
        push_pixel(pixel);
        last += gap;
      end
    last -= gap;
  endtask

  task automatic run_registers();
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] written [8];
    longint      next;
    longint      last;
    pixel_t      pixel;
    int          count;

    // reset values
    expect_reset_values("reset value");

    // read-back of the parameters
    foreach (PARAMETERS[i]) begin
      foreach (PATTERNS[k]) begin
        value = PATTERNS[k];
        if (PARAMETERS[i] == ADDR_LINE_WIDTH)
          value = value & 16'h07FF;
        reg_write_checked(PARAMETERS[i], value);
        reg_expect(PARAMETERS[i], parameter_readback(PARAMETERS[i], value), "parameter read-back");
      end
      value = 16'($urandom);
      if (PARAMETERS[i] == ADDR_LINE_WIDTH)
        value = value & 16'h07FF;
      reg_write_checked(PARAMETERS[i], value);
      reg_expect(PARAMETERS[i], parameter_readback(PARAMETERS[i], value), "parameter read-back");
    end

    // LINE_WIDTH clamp
    foreach (WIDTHS[k]) begin
      value = WIDTHS[k];
      reg_write_checked(ADDR_LINE_WIDTH, value);
      reg_expect(ADDR_LINE_WIDTH, (value == 16'hFFFF) ? 16'd1024 : parameter_readback(ADDR_LINE_WIDTH, value),
                 "LINE_WIDTH clamp");
    end

    // read-only registers ignore writes
    foreach (READ_ONLY[k]) begin
      reg_write_checked(READ_ONLY[k], 16'hFFFF);
      reg_expect(READ_ONLY[k], reset_value(READ_ONLY[k]), "read-only register after a write");
    end

    // BIST_CTRL mask and start bit
    reg_write_checked(ADDR_BIST_CTRL, 16'hFFFE);
    reg_expect(ADDR_BIST_CTRL, 16'h00F0, "BIST_CTRL mask");
    reg_write_checked(ADDR_BIST_CTRL, 16'h0050);
    reg_expect(ADDR_BIST_CTRL, 16'h0050, "BIST_CTRL mask");
    reg_expect(ADDR_BIST_STATUS, 16'h0000, "BIST_STATUS without a start");
    reg_write_checked(ADDR_BIST_CTRL, 16'h0001);
    reg_expect(ADDR_BIST_CTRL, 16'h0000, "BIST_CTRL after a start with mask 0");
    reg_expect(ADDR_BIST_STATUS, 16'h0002, "BIST_STATUS after a start with mask 0");
    reg_expect(ADDR_BIST_FAIL, 16'h0000, "BIST_FAIL after a start with mask 0");

    // SCAN_IN outside scan mode is stored without a shift
    reg_write_checked(ADDR_SCAN_IN, 16'h1234);
    reg_expect(ADDR_SCAN_IN, 16'h1234, "SCAN_IN outside scan mode");
    reg_expect(ADDR_SCAN_OUT, 16'h0000, "SCAN_OUT after a SCAN_IN write outside scan mode");
    reg_expect(ADDR_TEST_CTRL, 16'h0000, "TEST_CTRL");

    // unmapped addresses, with every parameter holding a value of its own
    foreach (PARAMETERS[i]) begin
      written[i] = parameter_readback(PARAMETERS[i], 16'h0100 + 16'(i) * 16'h0111);
      reg_write_checked(PARAMETERS[i], 16'h0100 + 16'(i) * 16'h0111);
    end
    reg_write_checked(ADDR_SCAN_IN, 16'h6B2C);
    reg_write_checked(ADDR_BIST_CTRL, 16'h00A0);
    for (int addr = 0; addr < 256; addr++) begin
      if (is_mapped(8'(addr)))
        continue;
      reg_write_checked(8'(addr), ((16'(addr) * 16'h0101) ^ 16'h5A5A) & 16'hFFFE);
      reg_expect(8'(addr), 16'h0000, "unmapped address");
    end
    foreach (PARAMETERS[i])
      reg_expect(PARAMETERS[i], written[i], "parameter after writes to unmapped addresses");
    reg_expect(ADDR_SCAN_IN, 16'h6B2C, "SCAN_IN after writes to unmapped addresses");
    reg_expect(ADDR_BIST_CTRL, 16'h00A0, "BIST_CTRL after writes to unmapped addresses");
    reg_expect(ADDR_TEST_CTRL, 16'h0000, "TEST_CTRL after writes to unmapped addresses");
    reg_expect(ADDR_ID, ID_VALUE, "ID after writes to unmapped addresses");

    // parameter writes are ignored in scan mode
    foreach (PARAMETERS[i])
      reg_write_checked(PARAMETERS[i], reset_value(PARAMETERS[i]));
    reg_write_checked(ADDR_THR_SCALE, 16'd3000);
    reg_write_checked(ADDR_LINE_WIDTH, 16'd8);
    enter_scan_mode();
    reg_expect(ADDR_TEST_CTRL, 16'h0001, "TEST_CTRL in scan mode");
    reg_read_value(ADDR_STATUS, data);
    assert (data[3]) else fail($sformatf("STATUS %h does not show scan mode", data));
    foreach (PARAMETERS[i])
      reg_write_checked(PARAMETERS[i], 16'h0033 + 16'(i));
    reg_expect(ADDR_THR_SCALE, 16'd3000, "THR_SCALE written in scan mode");
    reg_expect(ADDR_LINE_WIDTH, 16'd8, "LINE_WIDTH written in scan mode");
    foreach (PARAMETERS[i])
      if (PARAMETERS[i] != ADDR_THR_SCALE && PARAMETERS[i] != ADDR_LINE_WIDTH)
        reg_expect(PARAMETERS[i], reset_value(PARAMETERS[i]), "parameter written in scan mode");
    leave_scan_mode();
    foreach (PARAMETERS[i])
      reg_expect(PARAMETERS[i], reset_value(PARAMETERS[i]), "parameter after scan mode");
    reg_read_value(ADDR_STATUS, data);
    assert (!data[3]) else fail($sformatf("STATUS %h shows scan mode after leaving it", data));
    reg_expect(ADDR_TEST_CTRL, 16'h0000, "TEST_CTRL after scan mode");

    // counters: a good frame, stray pixels, a frame with an overrun and a wrong sol
    reg_write_checked(ADDR_LINE_WIDTH, 16'd8);
    check_counters(0, 0, 0, "counters before traffic");
    push_frame(cycle + 40, 3, SPACING, last);
    wait_cycle(last + 2);
    next = last;
    for (int k = 0; k < 3; k++) begin
      next += SPACING + 7;
      pixel = scene_pixel(1, 2, 8, 3, 5000);
      pixel.cycle = next;
      push_pixel(pixel);
    end
    wait_cycle(next + 2);
    check_counters(0, 3, 1, "after one frame and three stray pixels");
    push_frame(next + 100, 4, SPACING + 1, last);
    foreach (pixel_queue[i]) begin
      if (i == 13)
        pixel_queue[i].cycle -= 2;
      if (i == 20)
        pixel_queue[i].sol = 1'b1;
    end
    wait_stream_done(4000);
    check_counters(1, 4, 2, "after a frame with one overrun and one wrong sol");

    // each clear leaves the other counters
    reg_write_checked(ADDR_MARKER_ERRORS, 16'h1234);
    check_counters(1, 0, 2, "after clearing MARKER_ERRORS");
    reg_write_checked(ADDR_OVERRUN_COUNT, 16'h0000);
    check_counters(0, 0, 2, "after clearing OVERRUN_COUNT");
    reg_write_checked(ADDR_FRAME_COUNT, 16'hFFFF);
    check_counters(0, 0, 0, "after clearing FRAME_COUNT");

    // OVERRUN_COUNT saturation by a pixel in every cycle of a frame
    next = cycle + 60;
    count = 65540;
    for (int k = 0; k < count; k++) begin
      pixel = scene_pixel((k / 8) % 8, k % 8, 8, 1000000, 6000);
      pixel.sof = k == 0;
      pixel.eof = 1'b0;
      if (k == 0)
        pixel.depth = 14'd0;
      pixel.cycle = next + k;
      push_pixel(pixel);
    end
    wait_cycle(next + count + 2);
    check_counters(16'hFFFF, 0, 0, "after 65,539 overruns");

    // end the frame at legal spacing
    last = cycle + 10;
    for (int column = count % 8; column < 8; column++) begin
      last += SPACING;
      pixel = scene_pixel(3, column, 8, 4, 6000);
      pixel.cycle = last;
      push_pixel(pixel);
    end
    wait_stream_done(1000);

    // MARKER_ERRORS saturation by stray pixels in every cycle
    next = cycle + 40;
    for (int k = 0; k < count; k++) begin
      pixel = scene_pixel(1, 3, 8, 3, 6000);
      pixel.cycle = next + k;
      push_pixel(pixel);
    end
    wait_cycle(next + count + 2);
    check_counters(16'hFFFF, 16'hFFFF, 1, "after 65,540 stray pixels");
    reg_write_checked(ADDR_OVERRUN_COUNT, 16'h0001);
    reg_write_checked(ADDR_MARKER_ERRORS, 16'h0001);
    reg_write_checked(ADDR_FRAME_COUNT, 16'h0001);
    check_counters(0, 0, 0, "after clearing saturated counters");
  endtask

  // --------------------------------------------------------------------------
  // Scan mode entry and exit
  // --------------------------------------------------------------------------

  task automatic enter_scan_mode();
    wait_outputs_drained(200);
    judge_outputs = 1'b0;
    scan_mode_on = 1'b1;
    model.hold = 1'b1;
    model.abandon();
    reg_write_checked(ADDR_TEST_CTRL, 16'h0001);
  endtask

  // Leaving scan mode resets the core, parameters included.
  task automatic leave_scan_mode();
    reg_write_checked(ADDR_TEST_CTRL, 16'h0000);
    scan_mode_on = 1'b0;
    model.reset_registers();
    model.reset_state();
    expected.delete();
    model.windows.delete();
    judge_outputs = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // scan: marker pattern through the chains, capture, unload
  // --------------------------------------------------------------------------

  task automatic scan_shift(input logic [15:0] head, output logic [15:0] tail);
    reg_write_checked(ADDR_SCAN_IN, head);
    reg_read_value(ADDR_SCAN_OUT, tail);
  endtask

  function automatic int find_delay(int chain, ref logic [15:0] heads[$], ref logic [15:0] tails[$],
                                    input int length, input int max_delay);
    bit match;
    for (int delay = 0; delay <= max_delay; delay++) begin
      match = 1'b1;
      for (int k = 0; k < length && match; k++)
        match = tails[delay + k][chain] == heads[k][chain];
      if (match)
        return delay;
    end
    return -1;
  endfunction

  task automatic run_scan();
    localparam int PATTERN = 2048;
    localparam int UNLOAD = 32;
    logic [15:0] heads[$];
    logic [15:0] tails[$];
    logic [15:0] tail;
    logic [15:0] data;
    logic [31:0] state;
    int          delay [16];
    int          longest;
    int          shortest;
    bit          all_found;

    load_case("small");
    prepare_case();

    // parameters that scan mode must drop
    reg_write_checked(ADDR_LINE_WIDTH, 16'd9);
    reg_write_checked(ADDR_THR_SCALE, 16'd1999);
    enter_scan_mode();
    reg_expect(ADDR_TEST_CTRL, 16'h0001, "TEST_CTRL in scan mode");
    reg_read_value(ADDR_STATUS, data);
    assert (data[3]) else fail($sformatf("STATUS %h does not show scan mode", data));
    reg_write_checked(ADDR_BIST_CTRL, 16'h0011);
    reg_read_value(ADDR_BIST_STATUS, data);
    assert (!data[0]) else fail("BIST started in scan mode");
    reg_write_checked(ADDR_THR_SCALE, 16'd77);
    reg_expect(ADDR_THR_SCALE, 16'd1999, "THR_SCALE written in scan mode");

    // stray pixels are ignored in scan mode
    for (int k = 0; k < 6; k++) begin
      pixel_t pixel;
      pixel = scene_pixel(0, 0, 8, 3, 3000);
      pixel.cycle = cycle + 30 + 40 * k;
      push_pixel(pixel);
    end

    // marker pattern, then filler until every chain has returned it
    state = 32'h9E37_79B9 ^ 32'($urandom);
    for (int k = 0; k < 2 * PATTERN; k++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      scan_shift(state[15:0], tail);
      heads.push_back(state[15:0]);
      tails.push_back(tail);
      if (k + 1 >= PATTERN && (k + 1 - PATTERN) % 16 == 0) begin
        all_found = 1'b1;
        for (int chain = 0; chain < 16; chain++) begin
          delay[chain] = find_delay(chain, heads, tails, PATTERN, k + 1 - PATTERN);
          all_found &= delay[chain] >= 0;
        end
        if (all_found)
          break;
      end
    end
    reg_expect(ADDR_SCAN_IN, heads[$], "SCAN_IN read-back in scan mode");

    longest = 0;
    shortest = PATTERN;
    for (int chain = 0; chain < 16; chain++) begin
      assert (delay[chain] >= 0 && delay[chain] < PATTERN)
        else fail($sformatf("chain %0d did not return the marker pattern within %0d shifts", chain, 2 * PATTERN));
      if (delay[chain] > longest)
        longest = delay[chain];
      if (delay[chain] >= 0 && delay[chain] < shortest)
        shortest = delay[chain];
    end
    assert (longest - shortest <= 1)
      else fail($sformatf("chain lengths %0d to %0d are not balanced within one flip-flop", shortest, longest));
    $display("scan chains of %0d to %0d flip-flops", shortest, longest);

    // capture once, then unload with a second pattern
    reg_write_checked(ADDR_TEST_CTRL, 16'h0003);
    reg_expect(ADDR_TEST_CTRL, 16'h0001, "TEST_CTRL after a capture");
    heads.delete();
    tails.delete();
    for (int k = 0; k < longest + UNLOAD; k++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      scan_shift(state[15:0], tail);
      heads.push_back(state[15:0]);
      tails.push_back(tail);
    end
    for (int chain = 0; chain < 16; chain++)
      if (delay[chain] >= 0)
        for (int k = 0; k + delay[chain] < heads.size() && k < UNLOAD; k++)
          assert (tails[k + delay[chain]][chain] == heads[k][chain])
            else fail($sformatf("chain %0d lost unload bit %0d after the capture", chain, k));

    // reset values after scan mode, then a normal stream
    leave_scan_mode();
    foreach (PARAMETERS[i])
      reg_expect(PARAMETERS[i], reset_value(PARAMETERS[i]), "parameter after scan mode");
    reg_read_value(ADDR_STATUS, data);
    assert (!data[3]) else fail($sformatf("STATUS %h shows scan mode after leaving it", data));
    for (int k = 0; k < 4; k++) begin
      pixel_t pixel;
      pixel = scene_pixel(1, 1, 8, 3, 3000);
      pixel.cycle = cycle + 30 + 30 * k;
      push_pixel(pixel);
    end
    wait_cycles(300);
    play_case(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // bist
  // --------------------------------------------------------------------------

  // Polls BIST_STATUS until done and checks how long the run took.
  task automatic bist_wait(longint start_req_cycle, longint start_ack_cycle, int slots, string what);
    access_t     result;
    longint      last_busy_req;
    longint      length;
    logic [15:0] data;

    length = longint'(slots) * BIST_SLOT_CYCLES;
    last_busy_req = start_req_cycle;
    wait_cycle(start_ack_cycle + 4);
    forever begin
      reg_access(1'b0, ADDR_BIST_STATUS, 16'h0000, 0, result);
      if (!result.acked) begin
        fail({what, ": BIST_STATUS read was not acknowledged"});
        break;
      end
      if (!result.rdata[0])
        break;
      last_busy_req = result.req_cycle;
      if (result.req_cycle > start_ack_cycle + length + 2000) begin
        fail({what, ": BIST still busy long after its run"});
        break;
      end
      if (result.ack_cycle + 300 < start_req_cycle + length)
        wait_cycle(start_req_cycle + length - 250);
    end

    assert (result.rdata == 16'h0002)
      else fail($sformatf("%s: BIST_STATUS %h at the end, expected done without fail", what, result.rdata));
    assert (result.ack_cycle >= start_req_cycle + length)
      else fail($sformatf("%s: BIST done after %0d cycles, a run of %0d slots takes %0d", what,
                          result.ack_cycle - start_req_cycle, slots, length));
    assert (last_busy_req < start_ack_cycle + length + 64 * slots + 40)
      else fail($sformatf("%s: BIST busy %0d cycles after its start", what, last_busy_req - start_ack_cycle));
    reg_expect(ADDR_BIST_FAIL, 16'h0000, {what, ": BIST_FAIL"});
    reg_expect(ADDR_BIST_FAIL_ADDR, 16'h0000, {what, ": BIST_FAIL_ADDR"});
    reg_read_value(ADDR_STATUS, data);
    assert (!data[2]) else fail($sformatf("%s: STATUS %h shows BIST busy after done", what, data));
  endtask

  task automatic bist_during_stream(int offset);
    access_t     result;
    pixel_t      pixel;
    logic [15:0] data;
    int          first;
    int          last;
    int          target;
    int          slot;
    int          width;
    longint      base;
    longint      time_ps;
    longint      reference;
    longint      pixel_cycle;

    slot = offset % 4;
    first = case_frame_first[0];
    last = case_frame_last[0];
    width = case_widths[0];
    target = first + 2 * width + 3 + (offset * 7) % (last - first - 2 * width - 8);

    // frame 0 of the small case up to the target pixel
    wait_cycles(2);
    base = cycle + 30 - case_stim[first].cycle;
    replay_first_frame = model.frame + 1;
    replay_active = 1'b1;
    for (int i = first; i < target; i++) begin
      pixel = case_stim[i];
      pixel.cycle += base;
      push_pixel(pixel);
    end
    wait_cycle(pixel_queue[$].cycle);

    // BIST request whose crossing lands a known number of cycles after the target pixel
    time_ps = next_reg_negedge(now_ps() + 50 * clk_period_ps);
    reference = cycle_at(time_ps + reg_period_ps / 2);
    pixel_cycle = reference - offset;
    for (int i = target; i <= last; i++) begin
      pixel = case_stim[i];
      pixel.cycle = pixel_cycle + longint'(i - target) * SPACING;
      push_pixel(pixel);
    end
    pixel = case_stim[first];
    pixel.cycle = pixel_queue[$].cycle + 3 * SPACING;
    push_pixel(pixel);

    uncertain_from = reference + 1;
    reg_access(1'b1, ADDR_BIST_CTRL, 16'h0001 | (16'h0010 << slot), time_ps, result);
    assert (result.acked) else fail("BIST start was not acknowledged");
    model.hold = 1'b1;
    model.abandon();
    uncertain_from = -1;
    replay_active = 1'b0;

    bist_wait(result.req_cycle, result.ack_cycle, 1, $sformatf("BIST of slot %0d at offset %0d", slot, offset));
    wait_stream_done(2000);
    model.hold = 1'b0;
    reg_read_value(ADDR_STATUS, data);
    assert (data[4]) else fail($sformatf("STATUS %h after BIST does not hold the input until sof", data));

    // stray pixels are dropped until the next sof
    for (int k = 0; k < 3; k++) begin
      pixel = case_stim[first + 10 + k];
      pixel.cycle = cycle + 20 + k * (SPACING + 3);
      push_pixel(pixel);
    end
    wait_stream_done(400);
  endtask

  task automatic run_bist();
    access_t     result;
    access_t     again;
    logic [15:0] data;

    load_case("small");
    prepare_case();
    apply_case_cfg();

    // all four slots, with a second start while busy
    reg_access(1'b1, ADDR_BIST_CTRL, 16'h00F1, 0, result);
    assert (result.acked) else fail("BIST start was not acknowledged");
    reg_read_value(ADDR_BIST_STATUS, data);
    assert (data == 16'h0001) else fail($sformatf("BIST_STATUS %h right after the start, expected busy", data));
    reg_read_value(ADDR_STATUS, data);
    assert (data[2]) else fail($sformatf("STATUS %h does not show BIST busy", data));
    wait_cycle(result.ack_cycle + 3000);
    reg_access(1'b1, ADDR_BIST_CTRL, 16'h0011, 0, again);
    bist_wait(result.req_cycle, result.ack_cycle, 4, "BIST of all slots");

    for (int offset = 0; offset < SPACING; offset++)
      bist_during_stream(offset);

    play_case(1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Reset sweeps
  // --------------------------------------------------------------------------

  int     sweep_iterations = 0;
  longint transfer_ps = 0;

  // Completed transfers since the last reset, brought to the wanted parity
  task automatic make_parity(int parity);
    logic [15:0] data;
    if ((transfers_since_reset % 2) != parity)
      reg_read_value(ADDR_ID, data);
  endtask

  task automatic measure_transfer();
    access_t result;
    longint  start;
    logic [15:0] data;
    reg_read_value(ADDR_ID, data);
    start = now_ps();
    reg_access(1'b0, ADDR_ID, 16'h0000, 0, result);
    wait (!reg_ack);
    transfer_ps = now_ps() - start;
    $display("one register transfer takes %0.1f ns", real'(transfer_ps) / 1000.0);
  endtask

  // Reset offsets from the rise of reg_req, in ps
  function automatic void sweep_offsets(longint length_ps, ref longint offsets[$]);
    offsets.delete();
    for (longint offset = -length_ps + 3100; offset < 0; offset += 19700)
      offsets.push_back(offset);
    for (longint offset = 700; offset < transfer_ps + 2 * reg_period_ps; offset += clk_period_ps)
      offsets.push_back(offset);
  endfunction

  // One transfer with a reset at offset_ps from its request, then an access
  // in the first reg_clk cycle after the reset if none is still held.
  task automatic transfer_with_reset(input bit core, input longint offset_ps, input bit write,
                                     input logic [7:0] addr, input logic [15:0] data, input bit abort,
                                     output access_t result, output longint release_ps);
    longint  start_ps;
    longint  reset_ps;
    access_t fresh;

    acquire_port();
    start_ps = next_reg_negedge(now_ps() + (offset_ps < 0 ? -offset_ps : 0) + reg_period_ps);
    reset_ps = start_ps + offset_ps;
    release_ps = reset_ps + (core ? RESET_CORE_PS : RESET_PORT_PS);
    fork
      owned_access(write, addr, data, start_ps, result);
      begin
        wait_until_ps(reset_ps);
        if (core)
          pulse_core_reset(RESET_CORE_PS);
        else
          pulse_port_reset(RESET_PORT_PS, abort);
      end
    join

    if (!result.acked || result.ack_ps < release_ps) begin
      wait_until_ps(next_reg_negedge(release_ps + 1));
      owned_access(1'b0, ADDR_ID, 16'h0000, 0, fresh);
      assert (fresh.acked && fresh.rdata == ID_VALUE)
        else fail($sformatf("read of ID in the first cycle after a reset gave %h", fresh.rdata));
      assert (fresh.req_ps < release_ps + reg_period_ps)
        else fail("the access after the reset did not start in its first reg_clk cycle");
    end
    release_port();
  endtask

  task automatic run_reset_core();
    longint      offsets[$];
    access_t     result;
    longint      release_ps;
    logic [15:0] scan_value;
    logic [15:0] decision_value;
    bit          write;
    int          iteration;

    load_case("small");
    prepare_case();
    measure_transfer();
    sweep_offsets(RESET_CORE_PS, offsets);

    reg_write_checked(ADDR_LINE_WIDTH, 16'd8);
    traffic_ready = 1'b1;
    traffic_on = 1'b1;
    fork
      traffic_generator();
    join_none

    iteration = 0;
    foreach (offsets[i]) begin
      for (int parity = 0; parity < 2; parity++) begin
        iteration++;
        write = (iteration % 3) != 0;
        scan_value = 16'h1000 + 16'(iteration);
        decision_value = 16'(iteration * 5) & 16'h00FF;

        // outputs in flight when the reset comes
        for (int k = 0; k < 1500 && expected.size() == 0; k++)
          @(negedge clk);

        // the last completed writes must not come back after the reset
        make_parity(parity);
        if ((iteration / 2) % 2 == 0) begin
          reg_write_checked(ADDR_SCAN_IN, scan_value);
          reg_write_checked(ADDR_THR_SCALE, 16'h2000 + 16'(iteration));
        end else begin
          reg_write_checked(ADDR_THR_SCALE, 16'h2000 + 16'(iteration));
          reg_write_checked(ADDR_SCAN_IN, scan_value);
        end

        if (write)
          transfer_with_reset(1'b1, offsets[i], 1'b1, ADDR_DECISION, decision_value, 1'b0, result, release_ps);
        else
          transfer_with_reset(1'b1, offsets[i], 1'b0, ADDR_ID, 16'h0000, 1'b0, result, release_ps);

        assert (result.acked) else fail("request held through rst_n was not served");
        if (!write && result.acked)
          assert (result.rdata == ID_VALUE) else fail($sformatf("read of ID around rst_n gave %h", result.rdata));
        reg_write_checked(ADDR_LINE_WIDTH, 16'd8);
        traffic_ready = 1'b1;

        reg_expect(ADDR_SCAN_IN, 16'h0000, "SCAN_IN after rst_n");
        reg_expect(ADDR_THR_SCALE, 16'd2560, "THR_SCALE after rst_n");
        reg_expect(ADDR_BIST_STATUS, 16'h0000, "BIST_STATUS after rst_n");
        if (write)
          reg_expect(ADDR_DECISION, (result.ack_ps > release_ps) ? decision_value : 16'h00C4,
                     $sformatf("DECISION after rst_n at %0d ps from the request", offsets[i]));
      end
    end
    sweep_iterations = iteration;

    traffic_on = 1'b0;
    traffic_ready = 1'b0;
    wait_cycles(200);
    wait_outputs_drained(400);
    pulse_core_reset(RESET_CORE_PS);
    wait_cycles(20);
    play_case(1'b1);
  endtask

  // FRAME_COUNT seen by a read, against the frames that ended after a clear
  function automatic void check_frame_count(logic [15:0] value, access_t clear, access_t read);
    int least;
    int most;
    least = 0;
    most = 0;
    foreach (model.frame_end_cycles[i]) begin
      if (model.frame_end_cycles[i] > clear.ack_cycle && model.frame_end_cycles[i] + 8 < read.req_cycle)
        least++;
      if (model.frame_end_cycles[i] + 8 >= clear.req_cycle && model.frame_end_cycles[i] <= read.ack_cycle)
        most++;
    end
    assert (int'(value) >= least && int'(value) <= most)
      else fail($sformatf("FRAME_COUNT %0d after its clear, expected %0d to %0d", value, least, most));
  endfunction

  task automatic run_reset_port();
    longint      offsets[$];
    access_t     result;
    access_t     clear;
    access_t     read;
    longint      release_ps;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] data;
    bit          abort;
    bit          write;
    int          iteration;
    bit          sweeping;

    load_case("small");
    prepare_case();
    measure_transfer();
    sweep_offsets(RESET_PORT_PS, offsets);

    sweeping = 1'b1;
    fork
      begin
        while (sweeping)
          play_case(1'b1);
      end
      begin
        old_value = 16'h0000;
        iteration = 0;
        foreach (offsets[i]) begin
          for (int parity = 0; parity < 2; parity++) begin
            iteration++;
            abort = (iteration % 4) == 3;
            write = (iteration % 5) != 4;
            new_value = 16'h4000 + 16'(iteration);

            // a clear whose repetition would show in FRAME_COUNT
            make_parity(parity);
            reg_write_checked(ADDR_SCAN_IN, old_value);
            reg_access(1'b1, ADDR_FRAME_COUNT, 16'h0000, 0, clear);

            if (write)
              transfer_with_reset(1'b0, offsets[i], 1'b1, ADDR_SCAN_IN, new_value, abort, result, release_ps);
            else
              transfer_with_reset(1'b0, offsets[i], 1'b0, ADDR_LINE_WIDTH, 16'h0000, abort, result, release_ps);

            if (!abort)
              assert (result.acked) else fail("request held through reg_rst_n was not served");
            if (!write && result.acked)
              assert (result.rdata == 16'(model.line_width_reg))
                else fail($sformatf("read of LINE_WIDTH around reg_rst_n gave %h", result.rdata));

            reg_access(1'b0, ADDR_FRAME_COUNT, 16'h0000, 0, read);
            check_frame_count(read.rdata, clear, read);
            reg_read_value(ADDR_SCAN_IN, data);
            if (write && result.acked) begin
              assert (data == new_value)
                else fail($sformatf("SCAN_IN %h after reg_rst_n at %0d ps, expected %h", data, offsets[i], new_value));
            end else if (write) begin
              assert (data == new_value || data == old_value)
                else fail($sformatf("SCAN_IN %h after an aborted write, expected %h or %h", data, old_value, new_value));
            end else begin
              assert (data == old_value)
                else fail($sformatf("SCAN_IN %h after reg_rst_n, was %h", data, old_value));
            end
            old_value = data;
            foreach (case_cfg[k])
              if (case_cfg[k][23:16] != ADDR_LINE_WIDTH)
                reg_expect(case_cfg[k][23:16], parameter_readback(case_cfg[k][23:16], case_cfg[k][15:0]),
                           "parameter after reg_rst_n");
          end
        end
        sweep_iterations = iteration;
        sweeping = 1'b0;
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Both resets from random points of traffic and register activity
  // --------------------------------------------------------------------------

  bit          activity_on = 1'b0;
  logic [15:0] register_image [logic [7:0]];

  function automatic void reset_image();
    register_image[ADDR_SCAN_IN]   = 16'h0000;
    register_image[ADDR_THR_SCALE] = 16'd2560;
    register_image[ADDR_DECISION]  = 16'h00C4;
  endfunction

  task automatic register_activity();
    access_t    result;
    int         epoch;
    int         choice;
    logic [7:0] addr;
    logic [15:0] data;
    bit         write;

    epoch = -1;
    while (activity_on) begin
      if (epoch != reset_epoch) begin
        epoch = reset_epoch;
        reg_access(1'b1, ADDR_LINE_WIDTH, 16'd8, 0, result);
        if (result.acked && rst_n && epoch == reset_epoch && result.ack_ps > core_release_ps)
          traffic_ready = 1'b1;
        else
          epoch = -1;
        continue;
      end

      choice = $urandom_range(0, 9);
      write = choice < 5;
      case ($urandom_range(0, 4))
        0:       addr = ADDR_SCAN_IN;
        1:       addr = ADDR_THR_SCALE;
        2:       addr = ADDR_DECISION;
        3:       addr = ADDR_ID;
        default: addr = 8'h40 + 8'($urandom_range(0, 63));
      endcase
      data = 16'($urandom);
      if (addr == ADDR_DECISION)
        data &= 16'h00FF;
      reg_access(write, addr, data, 0, result);
      if (result.acked && rst_n && result.ack_ps > core_release_ps) begin
        if (write && register_image.exists(addr))
          register_image[addr] = data;
        if (!write) begin
          if (register_image.exists(addr))
            assert (result.rdata == register_image[addr])
              else fail($sformatf("address %h reads %h, expected %h", addr, result.rdata, register_image[addr]));
          else if (addr == ADDR_ID)
            assert (result.rdata == ID_VALUE) else fail($sformatf("ID reads %h", result.rdata));
          else
            assert (result.rdata == 16'h0000) else fail($sformatf("unmapped address %h reads %h", addr, result.rdata));
        end
      end
      if (!result.acked)
        epoch = -1;
      repeat ($urandom_range(0, 6))
        @(negedge reg_clk);
    end
  endtask

  task automatic run_reset_both();
    longint start_ps;
    longint core_ps;
    longint port_ps;
    int     offset;
    bit     abort;

    load_case("small");
    prepare_case();
    reset_image();
    traffic_on = 1'b1;
    activity_on = 1'b1;
    fork
      traffic_generator();
      register_activity();
    join_none

    for (int iteration = 0; iteration < 30; iteration++) begin
      wait_cycles($urandom_range(150, 900));
      start_ps = now_ps() + $urandom_range(0, 40000);
      case (iteration % 3)
        0:       offset = 0;
        1:       offset = $urandom_range(0, 300000);
        default: offset = -$urandom_range(0, 150000);
      endcase
      abort = $urandom_range(0, 1);
      core_ps = offset >= 0 ? start_ps : start_ps - offset;
      port_ps = offset >= 0 ? start_ps + offset : start_ps;
      fork
        begin
          wait_until_ps(core_ps);
          reset_image();
          pulse_core_reset(RESET_CORE_PS);
        end
        begin
          wait_until_ps(port_ps);
          pulse_port_reset(RESET_PORT_PS, abort);
        end
      join
      sweep_iterations++;
    end

    activity_on = 1'b0;
    traffic_on = 1'b0;
    wait (!port_busy);
    wait_cycles(300);
    wait_outputs_drained(400);
    pulse_core_reset(RESET_CORE_PS);
    wait_cycles(20);
    play_case(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  task automatic finish_run();
    wait_outputs_drained(200);
    assert (acks_seen == transfers)
      else fail($sformatf("%0d reg_ack pulses for %0d acknowledged transfers", acks_seen, transfers));
    $display("%0d pixels driven, %0d output pixels checked, %0d register transfers", pixels_driven,
             outputs_checked, transfers);
    if (sweep_iterations > 0)
      $display("%0d reset iterations, %0d core resets with output pixels in flight", sweep_iterations,
               resets_in_traffic);
    if (outputs_checked > 0) begin
      assert (latency_min == latency_max && timing_errors == 0)
        else fail($sformatf("latency from the completing event ranged from %0d to %0d cycles", latency_min, latency_max));
      if (latency_min == latency_max && timing_errors == 0)
        $display("FIGURE latency_cycles %0d", latency_min);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  function automatic int name_hash(string text);
    int hash;
    hash = 17;
    for (int i = 0; i < text.len(); i++)
      hash = hash * 31 + int'(text[i]);
    return hash;
  endfunction

  function automatic real watchdog_ms(string name);
    case (name)
      "workload":  return 2.0;
      "wide":      return 3.5;
      "overlap":   return 4.0;
      "registers": return 3.0;
      "bist":      return 3.0;
      "scan":      return 3.0;
      default:     return 1.5;
    endcase
  endfunction

  initial begin : watchdog
    real limit_ms;
    #1;
    limit_ms = watchdog_ms(test_name);
    #(limit_ms * 1.0e6);
    fail($sformatf("watchdog: run %s did not end within %0.1f ms", test_name, limit_ms));
    $display("BENCH FAIL: watchdog time-out in run %s", test_name);
    $finish;
  end

  initial begin : error_limit
    wait (errors >= 60);
    $display("BENCH FAIL: too many errors in run %s", test_name);
    $finish;
  end

  initial begin : main
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ps = longint'(clk_period_ns * 1000.0);
    clk_high_ps = (clk_period_ps + 1) / 2;
    // the simulator's own seed still counts, so that restarts differ
    void'($urandom(name_hash(test_name) + seed + int'($urandom)));
    reg_first_ps = 2000 + longint'($urandom_range(0, 39999));
    $display("run %s: clk %0d ps, reg_clk %0d ps from %0d ps", test_name, clk_period_ps, reg_period_ps, reg_first_ps);

    model = new();
    model.hold = 1'b1;
    fork
      run_clk();
      run_reg_clk();
    join_none

    // both resets from time 0, released apart
    #(real'(RESET_CORE_PS + 80000) / 1000.0);
    judge_outputs = 1'b1;
    judge_port = 1'b1;
    #(real'($urandom_range(0, 30000)) / 1000.0);
    reg_rst_n = 1'b1;
    #(real'($urandom_range(0, 30000)) / 1000.0);
    core_reset_off();
    wait_cycles(8);

    case (test_name)
      "workload", "wide", "small", "overrun", "overlap", "sparse": run_case_test(test_name);
      "registers":  run_registers();
      "reset_core": run_reset_core();
      "reset_port": run_reset_port();
      "reset_both": run_reset_both();
      "bist":       run_bist();
      "scan":       run_scan();
      default:      fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
