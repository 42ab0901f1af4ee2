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
  longint      scan_left_cycle = -1;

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
  longint      flush_outputs      = 0;
  longint      first_flush_min    = -1;
  longint      first_flush_max    = -1;
  longint      case_flush_min     = -1;
  longint      case_flush_max     = -1;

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
    if (item.window.flush_event > 0)
      return $sformatf("pixel (%0d, %0d) of frame %0d completed by flush event %0d at cycle %0d (eof + %0d)",
                       item.window.row, item.window.column, item.window.frame, item.window.flush_event,
                       item.window.cycle, item.window.cycle - item.window.frame_end);
    return $sformatf("pixel (%0d, %0d) of frame %0d completed at cycle %0d", item.window.row,
                     item.window.column, item.window.frame, item.window.cycle);
  endfunction

  // --------------------------------------------------------------------------
  // MIN_SUPPORT written during a stream
  // --------------------------------------------------------------------------

  // The three fits of the window completed at E use the support in force
  // during their round trips, E + 14 to E + 64, the plain fit up to E + 24.
  // A write counts as in flight from its request to four cycles after its
  // acknowledge.
  localparam logic [15:0] SUPPORT_HIGH = 16'd511;
  localparam logic [15:0] SUPPORT_LOW  = 16'd90;

  typedef struct {
    longint first;
    longint last;
    bit     high;
  } support_write_t;

  bit             support_rule       = 1'b0;
  bit             support_start_high = 1'b0;
  support_write_t support_writes[$];
  int             support_plain_high = 0;
  int             support_free       = 0;
  int             support_low        = 0;

  // Support over cycles first to last, if no write was in flight then
  function automatic bit support_known(longint first, longint last, output bit high);
    high = support_start_high;
    foreach (support_writes[i]) begin
      if (support_writes[i].first > last)
        break;
      if (support_writes[i].last < 0 || support_writes[i].last >= first)
        return 1'b0;
      high = support_writes[i].high;
    end
    return 1'b1;
  endfunction

  // MIN_SUPPORT 511 exceeds every weight sum, so a plain fit made under it is
  // singular and the window leaves with code 3 whatever its later fits see.
  function automatic void apply_support_rule(ref expect_t item);
    bit high;
    if (support_known(item.window.cycle + 14, item.window.cycle + 24, high) && high) begin
      support_plain_high++;
      item.code  = 2'd3;
      item.depth = 14'd0;
    end else if (support_known(item.window.cycle + 14, item.window.cycle + 64, high) && !high) begin
      support_low++;
    end else begin
      support_free++;
      if (pix_out_code == 2'd3 && pix_out_depth == 14'd0) begin
        item.code  = 2'd3;
        item.depth = 14'd0;
      end
    end
  endfunction

  function automatic void compare_output(expect_t item);
    logic [3:0] markers;
    longint     latency;

    if (item.known && support_rule)
      apply_support_rule(item);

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

    // flush event k of a frame ended at eof completes its window at eof + k S
    if (item.window.flush_event > 0)
      flush_outputs++;
    if (item.window.flush_event == 1) begin
      if (first_flush_min < 0 || cycle - item.window.frame_end < first_flush_min)
        first_flush_min = cycle - item.window.frame_end;
      if (cycle - item.window.frame_end > first_flush_max)
        first_flush_max = cycle - item.window.frame_end;
      if (case_flush_min < 0 || cycle - item.window.frame_end < case_flush_min)
        case_flush_min = cycle - item.window.frame_end;
      if (cycle - item.window.frame_end > case_flush_max)
        case_flush_max = cycle - item.window.frame_end;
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

  function automatic logic [3:0] output_markers();
    return {pix_out_sof, pix_out_sol, pix_out_eol, pix_out_eof};
  endfunction

  function automatic logic [19:0] output_word();
    return {pix_out_depth, pix_out_code, output_markers()};
  endfunction

  function automatic void check_output();
    expect_t item;

    if (!judge_outputs)
      return;

    // depth, code and markers are 0 whenever no pixel is sent, except in
    // scan mode and its exit reset, where the chains may hold any value
    if ((!rst_n || !pix_out_valid) && !scan_mode_on && (scan_left_cycle < 0 || cycle > scan_left_cycle + 40))
      assert (output_word() == '0)
        else fail($sformatf("%s, yet depth %h, code %0d and markers %b",
                            rst_n ? string'("pix_out_valid low") : string'("rst_n low"), pix_out_depth, pix_out_code,
                            output_markers()));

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
  longint reset_event_ps        = 0;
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
    reset_event_ps = now_ps();
    decisions_reset();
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
    reset_event_ps = now_ps();
    model.hold = 1'b0;
    transfers_since_reset = 0;
  endfunction

  // A master that withdraws its request is reset with the port and starts no
  // new access before reg_rst_n rises again.
  function automatic void port_reset_on(bit abort);
    if (verbose)
      $display("%0.3f ns cycle %0d: reg_rst_n low%s", $realtime, cycle, abort && master_waiting ? ", request withdrawn" : "");
    reg_rst_n = 1'b0;
    reset_event_ps = now_ps();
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
    reset_event_ps = now_ps();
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
  // Decision counters
  // --------------------------------------------------------------------------

  localparam logic [7:0] DECISION_ADDRS [3] = '{ADDR_REPLACED_COUNT, ADDR_OUTLIER_COUNT, ADDR_NO_FIT_COUNT};
  localparam string      DECISION_NAMES [3] = '{"REPLACED_COUNT", "OUTLIER_COUNT", "NO_FIT_COUNT"};

  // cycles of the output pixels sent with codes 1 to 3
  longint sent_cycles [3][$];

  // Each counter holds the pixels sent after its last clear or core reset,
  // which lies somewhere in cycles origin_first to origin_last.
  bit     origin_known [3]  = '{1'b1, 1'b1, 1'b1};
  longint origin_first [3]  = '{0, 0, 0};
  longint origin_last  [3]  = '{0, 0, 0};
  longint core_reset_cycle  = 0;
  int     decision_reads    = 0;

  // Constant indexes only, because the simulator pushes to the wrong queue
  // when the index is a variable.
  always @(negedge clk) begin
    if (rst_n && !scan_mode_on && pix_out_valid) begin
      case (pix_out_code)
        2'd1:    sent_cycles[0].push_back(cycle);
        2'd2:    sent_cycles[1].push_back(cycle);
        2'd3:    sent_cycles[2].push_back(cycle);
        default: ;
      endcase
    end
  end

  function automatic int sent_before(int index, longint limit);
    int low;
    int high;
    int middle;
    low = 0;
    high = sent_cycles[index].size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (sent_cycles[index][middle] < limit)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // Pixels of one code sent in cycles first to last, as the counter holds them
  function automatic int sent_between(int index, longint first, longint last);
    int count;
    count = sent_before(index, last + 1) - sent_before(index, first);
    return count > 16'hFFFF ? 16'hFFFF : count;
  endfunction

  function automatic void decisions_reset();
    core_reset_cycle = cycle;
    foreach (origin_known[i]) begin
      origin_known[i] = 1'b1;
      origin_first[i] = cycle;
      origin_last[i]  = cycle;
    end
  endfunction

  function automatic void decisions_unknown();
    foreach (origin_known[i])
      origin_known[i] = 1'b0;
  endfunction

  function automatic longint next_reg_posedge(longint time_ps);
    if (time_ps <= reg_first_ps)
      return reg_first_ps;
    return reg_first_ps + ((time_ps - reg_first_ps + reg_period_ps - 1) / reg_period_ps) * reg_period_ps;
  endfunction

  // The port takes the request at the first reg_clk rising edge after it
  // rises, and e1 is the next clk edge, which ends the cycle returned. Edge
  // e1 may be one earlier where the two edges fall together. Only an access
  // well clear of every reset is timed this way, because a port that is
  // still in reset or busy takes the request later.
  function automatic longint first_clk_edge(access_t result, output bit early);
    longint edge_ps;
    longint phase_ps;
    early = 1'b0;
    if (!result.acked || result.req_ps < reset_event_ps + 8 * reg_period_ps)
      return -1;
    edge_ps = next_reg_posedge(result.req_ps + 1);
    phase_ps = (edge_ps - clk_first_ps) % clk_period_ps;
    early = phase_ps < 100;
    return (edge_ps - clk_first_ps) / clk_period_ps + 1;
  endfunction

  // A clear acts at e4, so pixels counted up to e4 are cleared, the one at
  // e5 may fall either side, and those from e6 on are counted after it.
  // Without that timing the clear lies between request and acknowledge. It
  // never lies before the last core reset, and a write that was not
  // acknowledged may still land later.
  function automatic void decision_written(int index, access_t result);
    longint first;
    longint last;
    longint e1;
    bit     early;
    e1 = first_clk_edge(result, early);
    first = e1 < 0 ? result.req_cycle : e1 + (early ? 2 : 3);
    last  = e1 < 0 ? result.ack_cycle : e1 + 4;
    origin_known[index] = result.acked;
    origin_first[index] = first > core_reset_cycle ? first : core_reset_cycle;
    origin_last[index]  = last > core_reset_cycle ? last : core_reset_cycle;
  endfunction

  // A read includes the pixels counted up to e2 and none from e4 on, or
  // every pixel sent before its request and none after its acknowledge.
  function automatic void judge_decision(int index, access_t result, string what);
    int     least;
    int     most;
    longint e1;
    bit     early;
    if (!COUNTERS || !result.acked || !rst_n || result.ack_ps <= core_release_ps || scan_mode_on || !origin_known[index])
      return;
    e1 = first_clk_edge(result, early);
    least = sent_between(index, origin_last[index] + 1, e1 < 0 ? result.req_cycle - 1 : e1 + (early ? 0 : 1));
    most  = sent_between(index, origin_first[index] + 1, e1 < 0 ? result.ack_cycle - 1 : e1 + 2);
    decision_reads++;
    if (least == most)
      assert (int'(result.rdata) == least)
        else fail($sformatf("%s: %s reads %0d, expected %0d", what, DECISION_NAMES[index], result.rdata, least));
    else
      assert (int'(result.rdata) >= least && int'(result.rdata) <= most)
        else fail($sformatf("%s: %s reads %0d, expected %0d to %0d", what, DECISION_NAMES[index], result.rdata,
                            least, most));
  endfunction

  task automatic check_decision(input int index, input string what, output logic [15:0] value);
    access_t result;
    value = '0;
    if (!COUNTERS)
      return;
    reg_access(1'b0, DECISION_ADDRS[index], 16'h0000, 0, result);
    assert (result.acked) else fail($sformatf("read of %s was not acknowledged", DECISION_NAMES[index]));
    judge_decision(index, result, what);
    value = result.rdata;
  endtask

  task automatic check_decisions(string what);
    logic [15:0] value;
    foreach (DECISION_ADDRS[i])
      check_decision(i, what, value);
  endtask

  // After a stream that started from cleared counters
  task automatic expect_case_decisions(string what);
    logic [15:0] value;
    if (!COUNTERS)
      return;
    foreach (DECISION_ADDRS[i]) begin
      check_decision(i, what, value);
      assert (value == case_counts[2 + i])
        else fail($sformatf("%s: %s reads %0d, %s.counts gives %0d", what, DECISION_NAMES[i], value, case_name,
                            case_counts[2 + i]));
    end
  endtask

  task automatic clear_decision(input int index, input longint start_ps, output access_t result);
    result.acked = 1'b0;
    if (!COUNTERS)
      return;
    reg_access(1'b1, DECISION_ADDRS[index], 16'($urandom), start_ps, result);
    assert (result.acked) else fail($sformatf("clear of %s was not acknowledged", DECISION_NAMES[index]));
    decision_written(index, result);
  endtask

  // --------------------------------------------------------------------------
  // Fixed cases
  // --------------------------------------------------------------------------

  localparam int CASE_WORDS = 20000;

  logic [23:0] cfg_mem [0:255];
  logic [47:0] stim_mem [0:CASE_WORDS-1];
  logic [47:0] expect_mem [0:CASE_WORDS-1];
  // Bit 16 marks an entry that the counts file did not give.  The decision
  // counters follow the two event counts where the block has them.
  localparam int COUNT_ENTRIES = COUNTERS ? 5 : 2;

  logic [16:0] counts_mem [0:4];
  logic [47:0] writes_mem [0:63];

  string       case_dir = CASE_DIR;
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
  logic [15:0] case_counts[5];
  longint      stream_base        = 0;
  int          case_flush_firsts[$];
  string       case_solver_text[$];
  int          case_text_widths[$];

  function automatic int find_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // The description of a three-engine case ends with the model's solver
  // figures and the offsets of the first flush output after each eof.
  function automatic void read_case_text(string path);
    int    file;
    int    at;
    int    value;
    string line;
    string text;
    bit    solver;

    case_flush_firsts.delete();
    case_solver_text.delete();
    file = $fopen(path, "r");
    if (file == 0)
      return;
    solver = 1'b0;
    text = "";
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (find_text(line, "Solver requests") == 0)
        solver = 1'b1;
      if (solver)
        case_solver_text.push_back(line);
      text = {text, " ", line};
    end
    $fclose(file);

    // frame widths as the model gives them
    case_text_widths.delete();
    at = find_text(text, "Frames (W x H): ");
    if (at >= 0) begin
      line = text.substr(at + 16, text.len() - 1);
      while ($sscanf(line, "%d", value) == 1) begin
        case_text_widths.push_back(value);
        at = find_text(line, ", ");
        if (at < 0 || at > find_text(line, "."))
          break;
        line = line.substr(at + 2, line.len() - 1);
      end
    end

    at = find_text(text, "Flush outputs after each eof: first at ");
    if (at < 0)
      return;
    text = text.substr(at + 39, text.len() - 1);
    while (find_text(text, "eof + ") == 0) begin
      void'($sscanf(text.substr(6, text.len() - 1), "%d", value));
      case_flush_firsts.push_back(value);
      at = find_text(text, " or ");
      if (at < 0 || at > find_text(text, ","))
        break;
      text = text.substr(at + 4, text.len() - 1);
    end
  endfunction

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
    foreach (counts_mem[i])
      counts_mem[i] = 17'h10000;
    foreach (writes_mem[i])
      writes_mem[i] = '1;

    $readmemh({prefix, ".cfg"}, cfg_mem);
    $readmemh({prefix, ".stim"}, stim_mem);
    $readmemh({prefix, ".expect"}, expect_mem);
    $readmemh({prefix, ".counts"}, counts_mem);
    $readmemh({prefix, ".writes"}, writes_mem);
    read_case_text({prefix, ".txt"});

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

    case_has_counts = 1'b1;
    foreach (counts_mem[i]) begin
      if (i < COUNT_ENTRIES)
        case_has_counts &= !counts_mem[i][16];
      case_counts[i] = counts_mem[i][15:0];
    end

    assert (case_stim.size() > 0 && case_stim.size() < CASE_WORDS - 1)
      else fail($sformatf("case %s has %0d input pixels", name, case_stim.size()));
    assert (case_expect.size() > 0 && case_expect.size() < CASE_WORDS - 1)
      else fail($sformatf("case %s has %0d output pixels", name, case_expect.size()));
    assert (case_has_counts) else fail($sformatf("%s.counts is missing or has fewer than %0d counters", name, COUNT_ENTRIES));
  endfunction

  // Runs the stream model over the whole case, checks it against the
  // expected file, and keeps the data of every pixel by its position.
  function automatic void prepare_case();
    stream_model offline;
    int          widths[$];
    int          own;
    bit          ended;
    bit          flushing;
    longint      last_event;
    longint      flush_next;
    int          frame_before;
    int          ended_before;
    window_t     window;
    logic [47:0] word;
    int          shown;
    int          next_write;

    offline = new();
    foreach (case_cfg[i])
      offline.write_register(case_cfg[i][23:16], case_cfg[i][15:0]);

    // Width of each expected frame, from its first eol. After overruns a
    // frame can start while the one before still flushes, and then the
    // older frame's flush outputs, one every SPACING cycles after its last,
    // fall between the new frame's own.
    own = 0;
    ended = 1'b1;
    flushing = 1'b0;
    last_event = 0;
    flush_next = 0;
    foreach (case_expect[i]) begin
      word = case_expect[i];
      if (flushing && longint'(word[47:24]) == flush_next) begin
        flush_next += SPACING;
        flushing = !word[16];
        continue;
      end
      if (word[19]) begin
        flushing = !ended;
        flush_next = last_event + SPACING;
        ended = 1'b0;
        own = 0;
        widths.push_back(0);
      end
      own++;
      if (word[17] && widths.size() > 0 && widths[$] == 0)
        widths[$] = own;
      ended |= word[16];
      last_event = longint'(word[47:24]);
    end

    // A window lost to a flush event can leave a frame's first line one
    // output short or take its sof output, so the model's widths stand.
    if (case_text_widths.size() > 0)
      widths = case_text_widths;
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
    int listed;

    if (with_cfg)
      apply_case_cfg();
    wait_cycles(1);
    stream_base = cycle + 1;
    replay_first_frame = model.frame + 1;
    replay_active = 1'b1;
    case_flush_min = -1;
    case_flush_max = -1;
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

    // first flush output of every frame, as the case's description gives it
    if (case_flush_firsts.size() > 0) begin
      listed = 0;
      foreach (case_flush_firsts[i])
        listed += int'(case_flush_firsts[i] == case_flush_min) + int'(case_flush_firsts[i] == case_flush_max);
      assert (case_flush_min >= 0 && listed == 2)
        else fail($sformatf("case %s: first flush outputs at eof + %0d to %0d, its description gives eof + %0d",
                            case_name, case_flush_min, case_flush_max, case_flush_firsts[0]));
    end
  endtask

  function automatic void show_solver_text();
    foreach (case_solver_text[i])
      $display("%s (model): %s", case_name, case_solver_text[i]);
    if (case_flush_firsts.size() > 0)
      $display("%s: first flush output of every frame at eof + %0d to %0d", case_name, case_flush_min, case_flush_max);
  endfunction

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

  // Clears one decision counter once half of the case's outputs have left.
  task automatic clear_in_stream(input int index, output access_t result);
    wait (outputs_checked >= case_expect.size() / 2);
    clear_decision(index, 0, result);
  endtask

  task automatic run_case_test(string name);
    bit          probing;
    int          irregular;
    int          cleared;
    access_t     clear;
    logic [15:0] value;

    case (name)
      "wide":    cleared = 0;
      "overlap": cleared = 1;
      "sparse":  cleared = 2;
      default:   cleared = -1;
    endcase
    if (!COUNTERS)
      cleared = -1;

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
      if (cleared >= 0)
        clear_in_stream(cleared, clear);
    join
    if (status_checks > 0)
      $display("%0d STATUS reads checked against the stream", status_checks);
    show_solver_text();
    check_counters(case_overruns, case_marker_errors, case_frames, name);
    if (case_has_counts) begin
      reg_expect(ADDR_OVERRUN_COUNT, case_counts[0], {"OVERRUN_COUNT against ", name, ".counts"});
      reg_expect(ADDR_MARKER_ERRORS, case_counts[1], {"MARKER_ERRORS against ", name, ".counts"});
    end
    assert (outputs_checked == case_expect.size())
      else fail($sformatf("%0d output pixels checked, %0d expected", outputs_checked, case_expect.size()));

    // decision counters against the model, but for the one cleared in the stream
    foreach (DECISION_ADDRS[i]) begin
      if (!COUNTERS)
        break;
      check_decision(i, {name, " after the stream"}, value);
      if (i != cleared)
        assert (value == case_counts[2 + i])
          else fail($sformatf("%s reads %0d, %s.counts gives %0d", DECISION_NAMES[i], value, name, case_counts[2 + i]));
      else
        assert (value < case_counts[2 + i] && sent_before(i, clear.req_cycle) > 0)
          else fail($sformatf("%s cleared in the stream reads %0d of the %0d pixels of %s.counts", DECISION_NAMES[i],
                              value, case_counts[2 + i], name));
    end

    // the stress run sends one pixel every S cycles and its outputs, flush
    // included, leave at the same rate
    if (name == "workload") begin
      assert (case_overruns == 0) else fail("the workload has overruns");
      irregular = 0;
      foreach (case_stim[i])
        if (i > 0 && case_stim[i].cycle - case_stim[i - 1].cycle != SPACING)
          irregular++;
      assert (irregular == 0)
        else fail($sformatf("%0d input pixels of the stress run are not %0d cycles after the previous", irregular, SPACING));
      assert (outputs_checked > 1 && last_output_cycle - first_output_cycle == longint'(outputs_checked - 1) * SPACING)
        else fail($sformatf("%0d output pixels of the stress run span %0d cycles, not one every %0d", outputs_checked,
                            last_output_cycle - first_output_cycle, SPACING));
      if (outputs_checked > 1)
        $display("FIGURE cycles_per_pixel %0.3f",
                 real'(last_output_cycle - first_output_cycle) / real'(outputs_checked - 1));
      $display("FIGURE stress_start_ns %0.1f", real'(clk_first_ps + (stream_base - 1) * clk_period_ps) / 1000.0);
      $display("FIGURE stress_end_ns %0.1f", real'(last_output_ps) / 1000.0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Second case of a run
  // --------------------------------------------------------------------------

  // The parameters go back to their reset values and the counters are
  // cleared first, because the case files count from a reset.
  task automatic run_next_case(string name);
    longint  checked_before;
    access_t clear;

    load_case(name);
    prepare_case();
    for (int addr = ADDR_LINE_WIDTH; addr <= ADDR_DECISION; addr++)
      reg_write_checked(8'(addr), reset_value(8'(addr)));
    reg_write_checked(ADDR_OVERRUN_COUNT, 16'h0000);
    reg_write_checked(ADDR_MARKER_ERRORS, 16'h0000);
    reg_write_checked(ADDR_FRAME_COUNT, 16'h0000);
    foreach (DECISION_ADDRS[i])
      clear_decision(i, 0, clear);
    apply_case_cfg();

    checked_before = outputs_checked;
    play_case(1'b0);
    show_solver_text();
    check_counters(case_overruns, case_marker_errors, case_frames, name);
    reg_expect(ADDR_OVERRUN_COUNT, case_counts[0], {"OVERRUN_COUNT against ", name, ".counts"});
    reg_expect(ADDR_MARKER_ERRORS, case_counts[1], {"MARKER_ERRORS against ", name, ".counts"});
    expect_case_decisions({name, " played after the run's first case"});
    assert (outputs_checked - checked_before == case_expect.size())
      else fail($sformatf("case %s: %0d output pixels checked, %0d expected", name,
                          outputs_checked - checked_before, case_expect.size()));
  endtask

  // --------------------------------------------------------------------------
  // Final fit singular on every engine
  // --------------------------------------------------------------------------

  // Pixel (0, 39) of case extremes is the one window with a valid center
  // whose final fit alone is singular, and it must leave with code 3. Its
  // engine depends on the turn at the case's start. The case fits 639
  // windows and a flat W = 8, H = 5 frame 40, so each frame and replay moves
  // the turn by one engine with two or three engines, and the window meets
  // every engine.
  task automatic extremes_on_every_engine();
    longint last;

    for (int shift = 1; shift < ENGINES; shift++) begin
      reg_write_checked(ADDR_LINE_WIDTH, 16'd8);
      push_frame(cycle + 40, 5, SPACING, last);
      wait_stream_done(3000);
      run_next_case("extremes");
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases of the rules of the interface specification, section 4.2
  // --------------------------------------------------------------------------

  // A pixel lost to a flush event, and an eof that cuts a running flush,
  // each case played after the cases of run overlap like its second case.
  // Where an eof cuts a flush, STATUS is read once the cut flush would have
  // ended, while the new one runs, and must show the flush running.
  localparam int    RULE_CASE_COUNT = 8;
  localparam string RULE_CASE_NAMES [RULE_CASE_COUNT] = '{"lost_first", "lost_middle", "lost_last", "cut_first",
                                                          "cut_middle", "cut_last", "cut_lost", "cut_width"};

  int rule_status_checks = 0;

  // The read samples STATUS between e2 and e4, which must fall after the cut
  // flush would have ended and before the new one ends.
  task automatic status_after_cut(ref bit running);
    int         seen;
    longint     cut_end;
    longint     e1;
    bit         early;
    bit         in_frame;
    access_t    result;

    seen = model.cut_flush_ends.size();
    while (running) begin
      @(negedge clk);
      if (model.cut_flush_ends.size() == seen)
        continue;
      cut_end = model.cut_flush_ends[seen];
      seen++;
      wait_cycle(cut_end + 1);
      in_frame = model.in_frame;
      reg_access(1'b0, ADDR_STATUS, 16'h0000, 0, result);
      e1 = first_clk_edge(result, early);
      if (e1 < cut_end + 2 || e1 + 6 > model.flush_end || in_frame != model.in_frame)
        continue;
      rule_status_checks++;
      assert (result.rdata[1:0] == {1'b1, in_frame})
        else fail($sformatf("%s: STATUS %h at cycle %0d, after the cut flush would have ended at %0d, expected frame active %0d and flush running 1",
                            case_name, result.rdata, e1 + 2, cut_end, in_frame));
    end
  endtask

  task automatic run_rule_cases();
    bit running;
    int checks_before;

    foreach (RULE_CASE_NAMES[i]) begin
      running = 1'b1;
      checks_before = rule_status_checks;
      fork
        begin
          run_next_case(RULE_CASE_NAMES[i]);
          running = 1'b0;
        end
        status_after_cut(running);
      join
      if (RULE_CASE_NAMES[i].substr(0, 3) == "cut_")
        assert (rule_status_checks > checks_before)
          else fail($sformatf("case %s: STATUS was not read while the new flush ran", RULE_CASE_NAMES[i]));
    end
    $display("%0d STATUS reads checked after cut flushes", rule_status_checks);
  endtask

  // --------------------------------------------------------------------------
  // FRAME_COUNT past 4096 with the smallest frames
  // --------------------------------------------------------------------------

  localparam int BURST_FRAMES = 4100;

  // Frames of W = 8 and H = 3 with one pixel per cycle keep the run short.
  // Every pixel but the first is an overrun and each eof restarts the flush,
  // so the outputs of the burst are not judged.
  task automatic run_frame_burst();
    pixel_t pixel;
    longint next;
    longint last;

    reg_write_checked(ADDR_LINE_WIDTH, 16'd8);
    reg_write_checked(ADDR_OVERRUN_COUNT, 16'h0000);
    reg_write_checked(ADDR_MARKER_ERRORS, 16'h0000);
    reg_write_checked(ADDR_FRAME_COUNT, 16'h0000);
    wait_outputs_drained(200);
    judge_outputs = 1'b0;

    next = cycle + 40;
    for (int frame = 0; frame < BURST_FRAMES; frame++) begin
      for (int k = 0; k < 24; k++) begin
        pixel = scene_pixel(k / 8, k % 8, 8, 3, 5000);
        pixel.cycle = next;
        push_pixel(pixel);
        next++;
      end
    end
    wait_cycle(next + 2);
    check_counters(16'hFFFF, 0, BURST_FRAMES, "after 4,100 frames of one pixel per cycle");

    // outputs are judged again once the last flush has left
    wait_cycle(model.flush_end + LATENCY + 10);
    expected.delete();
    model.windows.delete();
    judge_outputs = 1'b1;

    push_frame(cycle + 40, 3, SPACING, last);
    wait_stream_done(3000);
    check_counters(16'hFFFF, 0, BURST_FRAMES + 1, "after a frame at full spacing that follows the burst");
    check_decisions("after the frame burst");
    reg_write_checked(ADDR_OVERRUN_COUNT, 16'h0000);
    reg_write_checked(ADDR_FRAME_COUNT, 16'h0000);
  endtask

  // --------------------------------------------------------------------------
  // Decision counter cleared in the cycle of a count
  // --------------------------------------------------------------------------

  // A flat W = 8, H = 3 frame whose pixel (0, 4) leaves in cycle sent_cycle.
  // Pixel 22 completes its window.
  task automatic push_flat_frame(longint sent_cycle);
    pixel_t pixel;
    longint first;
    first = sent_cycle - LATENCY - 22 * SPACING;
    for (int k = 0; k < 24; k++) begin
      pixel = scene_pixel(k / 8, k % 8, 8, 3, 0);
      pixel.depth = 14'd5000;
      pixel.amp   = 12'd1000;
      pixel.cycle = first + k * SPACING;
      push_pixel(pixel);
    end
  endtask

  // A flat W = 8 frame at full spacing from cycle start
  task automatic push_flat_rows(input longint start, input int height, output longint last);
    pixel_t pixel;
    last = start;
    for (int k = 0; k < 8 * height; k++) begin
      pixel = scene_pixel(k / 8, k % 8, 8, height, 0);
      pixel.depth = 14'd5000;
      pixel.amp   = 12'd1000;
      pixel.cycle = last;
      push_pixel(pixel);
      last += SPACING;
    end
    last -= SPACING;
  endtask

  // A pixel counted at edge e4 + offset of a clear, with e4 the edge at
  // which the clear acts. The reg_clk edge that takes the request is kept
  // 500 ps or more from every clk edge, so that e1 is certain.
  task automatic clear_meets_count(int index, int offset);
    access_t     result;
    longint      edge_ps;
    longint      phase_ps;
    longint      e1;
    longint      sent_cycle;
    longint      taken;
    logic [15:0] value;
    string       what;
    bit          early;

    acquire_port();
    edge_ps = next_reg_posedge(now_ps() + 700 * clk_period_ps);
    phase_ps = (edge_ps - clk_first_ps) % clk_period_ps;
    while (phase_ps < 500 || phase_ps > clk_period_ps - 500) begin
      edge_ps += reg_period_ps;
      phase_ps = (edge_ps - clk_first_ps) % clk_period_ps;
    end
    e1 = (edge_ps - clk_first_ps) / clk_period_ps + 1;
    sent_cycle = e1 + 3 + offset;

    push_flat_frame(sent_cycle);
    owned_access(1'b1, DECISION_ADDRS[index], 16'($urandom), edge_ps - reg_period_ps / 4, result);
    release_port();
    taken = first_clk_edge(result, early);
    assert (result.acked && taken == e1 && !early)
      else fail($sformatf("clear of %s was not taken at the reg_clk edge at %0d ps", DECISION_NAMES[index], edge_ps));
    decision_written(index, result);
    wait_stream_done(2000);

    what = $sformatf("clear of %s with e4 in cycle %0d, pixel of code %0d sent in cycle %0d", DECISION_NAMES[index],
                     e1 + 3, index + 1, sent_cycle);
    assert (sent_between(index, sent_cycle, sent_cycle) == 1)
      else fail({what, ": no such pixel left"});
    foreach (DECISION_ADDRS[i])
      check_decision(i, what, value);
  endtask

  // Every output pixel of a flat frame leaves with one code: 1 with the pass
  // limit at 0, 2 with both limits at 0, and 3 with MIN_SUPPORT above every
  // weight sum.
  task automatic clears_meet_counts();
    for (int index = 0; index < 3; index++) begin
      case (index)
        0:       reg_write_checked(ADDR_DECISION, 16'h00F0);
        1:       reg_write_checked(ADDR_DECISION, 16'h0000);
        default: begin
          reg_write_checked(ADDR_DECISION, 16'h00C4);
          reg_write_checked(ADDR_MIN_SUPPORT, 16'd511);
        end
      endcase
      for (int offset = 0; offset <= 2; offset++)
        clear_meets_count(index, offset);
    end
    reg_write_checked(ADDR_MIN_SUPPORT, 16'd90);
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
    access_t     clear;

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
    check_decisions("after clearing the other counters");

    // OVERRUN_COUNT saturation by a pixel in every cycle of a frame, and
    // NO_FIT_COUNT by the windows that those pixels complete
    next = cycle + 60;
    count = 65560;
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
    check_counters(16'hFFFF, 0, 0, "after 65,559 overruns");

    // end the frame at legal spacing
    last = cycle + 10;
    for (int column = count % 8; column < 8; column++) begin
      last += SPACING;
      pixel = scene_pixel(3, column, 8, 4, 6000);
      pixel.cycle = last;
      push_pixel(pixel);
    end
    wait_stream_done(1000);
    if (COUNTERS)
      assert (sent_before(2, cycle) - sent_before(2, origin_last[2] + 1) > 16'hFFFF)
        else fail("the overrun burst sent too few pixels with code 3 to saturate NO_FIT_COUNT");
    check_decisions("after the overrun burst");

    // MARKER_ERRORS saturation by stray pixels in every cycle
    next = cycle + 40;
    for (int k = 0; k < count; k++) begin
      pixel = scene_pixel(1, 3, 8, 3, 6000);
      pixel.cycle = next + k;
      push_pixel(pixel);
    end
    wait_cycle(next + count + 2);
    check_counters(16'hFFFF, 16'hFFFF, 1, "after 65,560 stray pixels");

    // clears of saturated counters, each leaving the others
    if (COUNTERS) begin
      clear_decision(2, 0, clear);
      check_decisions("after clearing a saturated NO_FIT_COUNT");
      check_counters(16'hFFFF, 16'hFFFF, 1, "after clearing NO_FIT_COUNT");
    end
    reg_write_checked(ADDR_OVERRUN_COUNT, 16'h0001);
    reg_write_checked(ADDR_MARKER_ERRORS, 16'h0001);
    reg_write_checked(ADDR_FRAME_COUNT, 16'h0001);
    check_counters(0, 0, 0, "after clearing saturated counters");
    check_decisions("after clearing the saturated event counters");

    if (COUNTERS)
      clears_meet_counts();

    support_during_stream();
    back_to_back_accesses();
    counter_clears_apart();
    sof_inside_frame();
    unmapped_while_counting();
  endtask

  // One support write, logged as in flight from its planned request on
  task automatic support_write(input bit high, input longint start_ps, output access_t result);
    support_write_t entry;
    int             index;
    entry.first = cycle_at(start_ps);
    entry.last  = -1;
    entry.high  = high;
    index = support_writes.size();
    support_writes.push_back(entry);
    reg_access(1'b1, ADDR_MIN_SUPPORT, high ? SUPPORT_HIGH : SUPPORT_LOW, start_ps, result);
    assert (result.acked) else fail("MIN_SUPPORT write during the stream was not acknowledged");
    if (result.req_cycle < entry.first)
      support_writes[index].first = result.req_cycle;
    support_writes[index].last = result.ack_cycle + 4;
  endtask

  // Support lowered a few cycles after a window's plain fit returned, at
  // offsets that step through the slot, and raised again after 0 to 72
  // cycles, so that some windows see the low support through all three fits
  task automatic support_trials(output int exposed);
    access_t result;
    longint  ready;
    longint  event_cycle;
    longint  start_ps;
    int      offset;
    int      trial;

    exposed = 0;
    wait (replay_active);
    ready = stream_base + 400;
    trial = 0;
    foreach (case_expect[k]) begin
      event_cycle = stream_base + longint'(case_expect[k][47:24]);
      if (event_cycle + 14 <= ready)
        continue;
      offset = (trial % 2 == 0) ? 0 : 5 * ((trial / 2) % 5);
      start_ps = next_reg_negedge(clk_first_ps + (event_cycle + 24 + offset) * clk_period_ps);
      if (start_ps <= now_ps())
        continue;
      if (cycle_at(start_ps) <= event_cycle + 28 && case_expect[k][21:20] != 2'd3)
        exposed++;
      support_write(1'b0, start_ps, result);
      wait_cycles((trial % 4) * 24);
      support_write(1'b1, next_reg_negedge(now_ps() + 1), result);
      ready = result.ack_cycle + 4;
      trial++;
    end
    $display("%0d MIN_SUPPORT changes in the stream, %0d of them within four cycles after a fitted window's plain fit",
             2 * trial, exposed);
  endtask

  // The small case under MIN_SUPPORT 511, lowered to 90 and raised again
  // many times while it plays
  task automatic support_during_stream();
    int exposed;

    load_case("small");
    prepare_case();
    apply_case_cfg();
    reg_write_checked(ADDR_MIN_SUPPORT, SUPPORT_HIGH);
    support_writes.delete();
    support_start_high = 1'b1;
    support_rule = 1'b1;
    fork
      play_case(1'b0);
      support_trials(exposed);
    join
    support_rule = 1'b0;
    reg_write_checked(ADDR_MIN_SUPPORT, SUPPORT_LOW);
    $display("support rule: %0d windows held to code 3 by their plain fit, %0d at the low support, %0d free",
             support_plain_high, support_low, support_free);
    assert (exposed > 0) else fail("no support write fell right after a fitted window's plain fit");
    assert (support_low > 0) else fail("no window was fitted wholly at the low support");
  endtask

  // --------------------------------------------------------------------------
  // Scan mode entry and exit
  // --------------------------------------------------------------------------

  task automatic enter_scan_mode();
    wait_outputs_drained(200);
    judge_outputs = 1'b0;
    scan_mode_on = 1'b1;
    decisions_unknown();
    model.hold = 1'b1;
    model.abandon();
    reg_write_checked(ADDR_TEST_CTRL, 16'h0001);
  endtask

  // Leaving scan mode resets the core, parameters included.
  task automatic leave_scan_mode();
    reg_write_checked(ADDR_TEST_CTRL, 16'h0000);
    scan_mode_on = 1'b0;
    scan_left_cycle = cycle;
    reset_event_ps = now_ps();
    decisions_reset();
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

  // --------------------------------------------------------------------------
  // scan: core reset after scan mode
  // --------------------------------------------------------------------------

  // One sof pixel sampled at clk edge e<edge> after the port takes the write
  // that leaves scan mode, then STATUS tells whether it started a frame.
  task automatic scan_exit_probe(input int edge_number, output bit started);
    access_t     result;
    pixel_t      pixel;
    logic [15:0] data;
    longint      start_ps;
    longint      taken_ps;

    enter_scan_mode();
    start_ps = next_reg_negedge(now_ps() + 4 * reg_period_ps);
    taken_ps = start_ps + reg_period_ps / 2;
    pixel = scene_pixel(0, 0, 8, 3, 3000);
    pixel.cycle = cycle_at(taken_ps) + edge_number - 1;
    push_pixel(pixel);
    reg_access(1'b1, ADDR_TEST_CTRL, 16'h0000, start_ps, result);
    assert (result.acked) else fail("write of TEST_CTRL leaving scan mode was not acknowledged");
    scan_mode_on = 1'b0;
    scan_left_cycle = cycle;
    model.reset_registers();
    expected.delete();
    model.windows.delete();
    reg_read_value(ADDR_STATUS, data);
    started = data[0];
    assert (!data[3])
      else fail($sformatf("STATUS %h after leaving scan mode with a pixel at edge e%0d", data, edge_number));
  endtask

  task automatic scan_exit_timing();
    bit started;

    for (int edge_number = 20; edge_number <= 25; edge_number++) begin
      scan_exit_probe(edge_number, started);
      $display("scan exit: sof at e%0d %s", edge_number, started ? "starts a frame" : "is ignored");
      if (edge_number <= 22)
        assert (!started) else fail($sformatf("sof at e%0d after the write leaving scan mode started a frame", edge_number));
      if (edge_number >= 24)
        assert (started) else fail($sformatf("sof at e%0d after the write leaving scan mode was ignored", edge_number));
    end
    enter_scan_mode();
    leave_scan_mode();
  endtask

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

    scan_exit_timing();
    load_case("small");
    prepare_case();
    play_case(1'b1);
    expect_case_decisions("small case before scan mode");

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
    foreach (DECISION_ADDRS[i])
      reg_expect(DECISION_ADDRS[i], 16'h0000, "decision counter after scan mode");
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
    expect_case_decisions("small case after scan mode");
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

  // --------------------------------------------------------------------------
  // bist: runs stopped by scan mode
  // --------------------------------------------------------------------------

  localparam int BIST_CAPTURE_LIMIT = 160;

  function automatic int nth_slot(logic [3:0] mask, int order);
    for (int slot = 0; slot < 4; slot++)
      if (mask[slot]) begin
        if (order == 0)
          return slot;
        order--;
      end
    return -1;
  endfunction

  task automatic bist_capture(output logic [15:0] status);
    reg_write_checked(ADDR_TEST_CTRL, 16'h0003);
    reg_read_value(ADDR_BIST_STATUS, status);
  endtask

  // Scan mode is entered late in element 1 of the slot that is tested in the
  // given order. Every read that the captures then make returns the 0 of the
  // last real read, so the first read of element 2 fails in all four SRAMs
  // of the slot.
  task automatic bist_stopped_by_scan(input logic [3:0] mask, input int order, input int lead);
    access_t     result;
    logic [15:0] status;
    logic [15:0] fail_bits;
    logic [15:0] fail_address;
    longint      entry_ps;
    int          slot;
    int          captures;
    string       what;

    slot = nth_slot(mask, order);
    what = $sformatf("BIST of mask %b stopped in slot %0d", mask, slot);
    fail_bits = 16'h0303 << (2 * slot);
    fail_address = 16'h8000 | (16'(2 * slot) << 9);

    model.hold = 1'b1;
    model.abandon();
    reg_access(1'b1, ADDR_BIST_CTRL, 16'h0001 | (16'(mask) << 4), 0, result);
    assert (result.acked) else fail({what, ": start was not acknowledged"});
    reg_expect(ADDR_BIST_STATUS, 16'h0001, {what, ": BIST_STATUS before scan mode"});

    // element 1 of a slot ends 3 x 512 cycles after its march starts
    entry_ps = now_ps() + (result.req_cycle + longint'(order) * (BIST_SLOT_CYCLES + 8) + 3 * 512 - lead - cycle)
                          * clk_period_ps;
    wait_until_ps(entry_ps);
    enter_scan_mode();
    reg_expect(ADDR_BIST_STATUS, 16'h0001, {what, ": BIST_STATUS at scan entry"});
    reg_expect(ADDR_BIST_FAIL, 16'h0000, {what, ": BIST_FAIL at scan entry"});
    reg_expect(ADDR_BIST_FAIL_ADDR, 16'h0000, {what, ": BIST_FAIL_ADDR at scan entry"});

    captures = 0;
    do begin
      bist_capture(status);
      captures++;
    end while (status == 16'h0001 && captures < BIST_CAPTURE_LIMIT);
    $display("%s: fail after %0d captures", what, captures);
    assert (status == 16'h0005)
      else fail($sformatf("%s: BIST_STATUS %h after %0d captures, expected busy with fail", what, status, captures));
    reg_expect(ADDR_BIST_FAIL, fail_bits, {what, ": BIST_FAIL"});
    reg_expect(ADDR_BIST_FAIL_ADDR, fail_address, {what, ": BIST_FAIL_ADDR"});

    // the first failure stays, and a start in scan mode is ignored
    reg_write_checked(ADDR_BIST_CTRL, 16'h00F1);
    for (int k = 0; k < 3; k++) begin
      bist_capture(status);
      assert (status == 16'h0005)
        else fail($sformatf("%s: BIST_STATUS %h after a later capture", what, status));
      reg_expect(ADDR_BIST_FAIL_ADDR, fail_address, {what, ": BIST_FAIL_ADDR after a later capture"});
      reg_expect(ADDR_BIST_FAIL, fail_bits, {what, ": BIST_FAIL after a later capture"});
    end

    // leaving scan mode resets the run
    leave_scan_mode();
    reg_expect(ADDR_BIST_STATUS, 16'h0000, {what, ": BIST_STATUS after scan mode"});
    reg_expect(ADDR_BIST_FAIL, 16'h0000, {what, ": BIST_FAIL after scan mode"});
    reg_expect(ADDR_BIST_FAIL_ADDR, 16'h0000, {what, ": BIST_FAIL_ADDR after scan mode"});
  endtask

  task automatic bist_masks();
    access_t     result;
    logic [15:0] status;

    // mask 0 ends at once
    reg_access(1'b1, ADDR_BIST_CTRL, 16'h0001, 0, result);
    reg_expect(ADDR_BIST_STATUS, 16'h0002, "BIST_STATUS after a start with mask 0");
    reg_expect(ADDR_BIST_FAIL, 16'h0000, "BIST_FAIL after a start with mask 0");
    reg_expect(ADDR_BIST_FAIL_ADDR, 16'h0000, "BIST_FAIL_ADDR after a start with mask 0");
    reg_expect(ADDR_BIST_CTRL, 16'h0000, "BIST_CTRL after a start with mask 0");

    bist_stopped_by_scan(4'b1011, 0, 20);
    bist_stopped_by_scan(4'b0110, 0, 20);
    bist_stopped_by_scan(4'b1100, 0, 20);
    bist_stopped_by_scan(4'b1000, 0, 20);
    bist_stopped_by_scan(4'b1010, 1, 20);
  endtask

  task automatic run_bist();
    access_t     result;
    access_t     again;
    logic [15:0] data;

    bist_masks();
    bist_threshold_failures();
    bist_end_cycles();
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
    check_decisions("after the BIST runs");
  endtask

  // --------------------------------------------------------------------------
  // bist: first failure in a threshold SRAM
  // --------------------------------------------------------------------------

  // Four rows after rst_n with depth 0 leave depth words of 0 in every slot.
  // At THR_SCALE 256 an amplitude of 1 gives a threshold of 2016 and one of
  // 4095 a threshold of 0, chosen here by column parity, so that only the
  // threshold SRAMs of one bank hold words other than 0. Scan mode entered in
  // element 0 of a slot, before its first read, lets element 1's first read
  // compare the words of the flush's last reads.
  task automatic bist_threshold_first(int slot, int bank);
    access_t     result;
    pixel_t      pixel;
    logic [15:0] status;
    logic [15:0] fail_bits;
    logic [15:0] fail_address;
    longint      start;
    longint      entry_ps;
    int          sram;
    int          captures;
    string       what;

    sram = 8 + 2 * slot + bank;
    what = $sformatf("BIST of slot %0d stopped in element 0 after threshold words only in bank %0d", slot, bank);
    fail_bits = 16'h0001 << sram;
    fail_address = 16'h8000 | (16'(sram) << 9);

    pulse_core_reset(RESET_CORE_PS);
    wait_cycles(20);
    reg_write_checked(ADDR_LINE_WIDTH, 16'd8);
    reg_write_checked(ADDR_THR_SCALE, 16'd256);
    start = cycle + 40;
    for (int position = 0; position < 32; position++) begin
      pixel.sof   = position == 0;
      pixel.sol   = position % 8 == 0;
      pixel.eol   = position % 8 == 7;
      pixel.eof   = position == 31;
      pixel.depth = 14'd0;
      pixel.amp   = (position % 2 == bank) ? 12'd1 : 12'd4095;
      pixel.cycle = start + longint'(position) * SPACING;
      push_pixel(pixel);
    end
    wait_stream_done(2000);

    reg_access(1'b1, ADDR_BIST_CTRL, 16'h0001 | (16'h0010 << slot), 0, result);
    assert (result.acked) else fail({what, ": start was not acknowledged"});
    model.hold = 1'b1;
    model.abandon();

    // element 0 of the slot ends 512 cycles after its march starts
    entry_ps = now_ps() + (result.req_cycle + 512 - 20 - cycle) * clk_period_ps;
    wait_until_ps(entry_ps);
    enter_scan_mode();
    reg_expect(ADDR_BIST_STATUS, 16'h0001, {what, ": BIST_STATUS at scan entry"});
    reg_expect(ADDR_BIST_FAIL, 16'h0000, {what, ": BIST_FAIL at scan entry"});

    captures = 0;
    do begin
      bist_capture(status);
      captures++;
    end while (status == 16'h0001 && captures < BIST_CAPTURE_LIMIT);
    $display("%s: fail after %0d captures", what, captures);
    assert (status == 16'h0005)
      else fail($sformatf("%s: BIST_STATUS %h after %0d captures, expected busy with fail", what, status, captures));
    reg_expect(ADDR_BIST_FAIL, fail_bits, {what, ": BIST_FAIL"});
    reg_expect(ADDR_BIST_FAIL_ADDR, fail_address, {what, ": BIST_FAIL_ADDR"});
    leave_scan_mode();
  endtask

  task automatic bist_threshold_failures();
    for (int slot = 0; slot < 4; slot++)
      for (int bank = 0; bank < 2; bank++)
        bist_threshold_first(slot, bank);
  endtask

  // --------------------------------------------------------------------------
  // bist: the cycle at which a run ends
  // --------------------------------------------------------------------------

  localparam longint PHASE_MARGIN_PS = 500;

  function automatic longint edge_after(longint time_ps);
    return (time_ps - clk_first_ps) / clk_period_ps + 1;
  endfunction

  function automatic bit phase_clear(longint time_ps);
    longint phase;
    phase = (time_ps - clk_first_ps) % clk_period_ps;
    return phase >= PHASE_MARGIN_PS && phase <= clk_period_ps - PHASE_MARGIN_PS;
  endfunction

  // A start and one read of BIST_STATUS, both taken at reg_clk edges at least
  // 0.5 ns from every clk edge, so that each e1 is exact. The start takes
  // effect at its e4, called T, and the run ends at T + 5128 n + 7. The read
  // returns the status after its e2, which is placed as near that end as the
  // two clocks allow: one edge before it for busy, or at it for done.
  task automatic bist_end_probe(input logic [3:0] mask, input bit done_side);
    access_t     start;
    access_t     read;
    logic [15:0] expected;
    logic [15:0] data;
    longint      base;
    longint      start_edge;
    longint      read_edge;
    longint      best_start;
    longint      best_read;
    longint      best_gap;
    longint      end_offset;
    longint      target;
    longint      offset;
    longint      first;
    longint      finish;
    longint      e1;
    bit          early;
    int          slots;
    string       what;

    slots = 0;
    for (int slot = 0; slot < 4; slot++)
      slots += int'(mask[slot]);
    end_offset = longint'(BIST_SLOT_CYCLES + 8) * slots + 7;
    target = done_side ? end_offset : end_offset - 1;
    what = $sformatf("BIST of mask %b", mask);

    // a timed access starts at least eight reg_clk periods after any reset
    best_gap = -1;
    base = next_reg_posedge(((now_ps() > reset_event_ps) ? now_ps() : reset_event_ps) + 10 * reg_period_ps);
    for (int k = 0; k < 1000 && best_gap != 0; k++) begin
      start_edge = base + longint'(k) * reg_period_ps;
      if (!phase_clear(start_edge))
        continue;
      first = ((target + 2) * clk_period_ps) / reg_period_ps - 2;
      for (longint m = first; m < first + 5; m++) begin
        read_edge = start_edge + m * reg_period_ps;
        offset = edge_after(read_edge) - edge_after(start_edge) - 2;
        if (!phase_clear(read_edge) || (done_side ? offset < target : offset > target))
          continue;
        if (best_gap < 0 || (done_side ? offset - target : target - offset) < best_gap) begin
          best_gap = done_side ? offset - target : target - offset;
          best_start = start_edge;
          best_read = read_edge;
        end
      end
    end
    if (best_gap < 0) begin
      fail({what, ": no reg_clk edges clear of clk found for the end probe"});
      return;
    end

    model.hold = 1'b1;
    model.abandon();
    reg_access(1'b1, ADDR_BIST_CTRL, 16'h0001 | (16'(mask) << 4), best_start - reg_period_ps / 2, start);
    e1 = first_clk_edge(start, early);
    assert (start.acked && e1 == edge_after(best_start) && !early)
      else fail($sformatf("%s: start taken with e1 at cycle %0d, planned %0d", what, e1, edge_after(best_start)));
    reg_access(1'b0, ADDR_BIST_STATUS, 16'h0000, best_read - reg_period_ps / 2, read);
    e1 = first_clk_edge(read, early);
    assert (read.acked && e1 == edge_after(best_read) && !early)
      else fail($sformatf("%s: status read taken with e1 at cycle %0d, planned %0d", what, e1, edge_after(best_read)));

    offset = edge_after(best_read) - edge_after(best_start) - 2;
    expected = (offset >= end_offset) ? 16'h0002 : 16'h0001;
    $display("%s: BIST_STATUS %h with e2 at T + %0d, done expected from T + %0d", what, read.rdata, offset, end_offset);
    assert (read.rdata == expected)
      else fail($sformatf("%s: BIST_STATUS read with e2 at T + %0d gave %h, expected %h (done from T + %0d)", what,
                          offset, read.rdata, expected, end_offset));

    finish = cycle + 4 * BIST_SLOT_CYCLES * slots;
    do
      reg_read_value(ADDR_BIST_STATUS, data);
    while (data[0] && cycle < finish);
    assert (data == 16'h0002) else fail($sformatf("%s: BIST_STATUS %h at the end, expected done", what, data));
    reg_expect(ADDR_BIST_FAIL, 16'h0000, {what, ": BIST_FAIL after the timed run"});
    model.hold = 1'b0;
  endtask

  task automatic bist_end_cycles();
    bist_end_probe(4'b0100, 1'b0);
    bist_end_probe(4'b0100, 1'b1);
    bist_end_probe(4'b1001, 1'b0);
    bist_end_probe(4'b1001, 1'b1);
    bist_end_probe(4'b1111, 1'b1);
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

  // rst_n falls between clk edges while an output pixel with an eol, a sol,
  // the eof of a frame or its sof is sent. Every output must be 0 at once,
  // before the next edge.
  localparam string RESET_MARKERS [6] = '{"eol", "sol", "eol", "sol", "eof", "sof"};

  task automatic reset_on_output_markers();
    int found;

    foreach (RESET_MARKERS[k]) begin
      found = 0;
      for (int wait_count = 0; wait_count < 20000 && found == 0; wait_count++) begin
        @(negedge clk);
        case (RESET_MARKERS[k])
          "eol":   found = int'(pix_out_valid && pix_out_eol);
          "sol":   found = int'(pix_out_valid && pix_out_sol);
          "eof":   found = int'(pix_out_valid && pix_out_eof);
          default: found = int'(pix_out_valid && pix_out_sof);
        endcase
      end
      if (found == 0) begin
        fail($sformatf("no output pixel with %s within 20000 cycles", RESET_MARKERS[k]));
        return;
      end

      #(real'(clk_period_ps / 4) / 1000.0);
      if (expected.size() > 0)
        resets_in_traffic++;
      core_reset_on();
      #0.001;
      assert (!pix_out_valid && output_word() == '0)
        else fail($sformatf("outputs 1 ps after rst_n fell during an output pixel with %s: valid %b depth %h code %0d markers %b",
                            RESET_MARKERS[k], pix_out_valid, pix_out_depth, pix_out_code, output_markers()));
      #(real'(RESET_CORE_PS) / 1000.0);
      core_reset_off();
      wait_cycles(4);
      reg_write_checked(ADDR_LINE_WIDTH, 16'd8);
      traffic_ready = 1'b1;
    end
  endtask

  task automatic run_reset_core();
    longint      offsets[$];
    access_t     result;
    longint      release_ps;
    logic [15:0] scan_value;
    logic [15:0] decision_value;
    bit          write;
    int          iteration;
    logic [15:0] counter_value;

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
        check_decision(iteration % 3, $sformatf("after rst_n at %0d ps from a request", offsets[i]), counter_value);
      end
    end
    sweep_iterations = iteration;
    reset_on_output_markers();

    traffic_on = 1'b0;
    traffic_ready = 1'b0;
    wait_cycles(200);
    wait_outputs_drained(400);
    reset_in_scan_shifts(offsets);
    pulse_core_reset(RESET_CORE_PS);
    wait_cycles(20);
    play_case(1'b1);
    expect_case_decisions("small case after rst_n");
    pixels_after_reset();
    abandoned_row();
    abandoned_rows();
  endtask

  // rst_n in each cycle of a SCAN_IN write in scan mode. The reset leaves
  // scan mode, and a parameter written afterwards must read back, which
  // needs the core clock running again.
  task automatic reset_in_scan_shifts(ref longint offsets[$]);
    access_t     result;
    longint      release_ps;
    logic [15:0] value;
    logic [15:0] scale;
    int          count;

    count = 0;
    foreach (offsets[i]) begin
      if (offsets[i] < 0)
        continue;
      count++;
      value = 16'hC000 + 16'(count);
      scale = 16'h3000 + 16'(count);

      enter_scan_mode();
      transfer_with_reset(1'b1, offsets[i], 1'b1, ADDR_SCAN_IN, value, 1'b0, result, release_ps);
      scan_mode_on = 1'b0;
      scan_left_cycle = cycle;
      judge_outputs = 1'b1;
      assert (result.acked) else fail("SCAN_IN write held through rst_n in scan mode was not served");

      reg_expect(ADDR_TEST_CTRL, 16'h0000, "TEST_CTRL after rst_n in a scan shift");
      reg_expect(ADDR_SCAN_OUT, 16'h0000, "SCAN_OUT after rst_n in a scan shift");
      reg_expect(ADDR_SCAN_IN, (result.ack_ps > release_ps) ? value : 16'h0000,
                 $sformatf("SCAN_IN after rst_n at %0d ps into a scan shift", offsets[i]));
      reg_write_checked(ADDR_THR_SCALE, scale);
      reg_expect(ADDR_THR_SCALE, scale, $sformatf("THR_SCALE written after rst_n at %0d ps into a scan shift",
                                                  offsets[i]));
    end
    sweep_iterations += count;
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
    logic [15:0] counter_value;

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
            check_decision(iteration % 3, $sformatf("after reg_rst_n at %0d ps from a request", offsets[i]), counter_value);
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
    check_decisions("after the reg_rst_n sweep");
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
      case ($urandom_range(0, 5))
        0:       addr = ADDR_SCAN_IN;
        1:       addr = ADDR_THR_SCALE;
        2:       addr = ADDR_DECISION;
        3:       addr = ADDR_ID;
        4:       addr = DECISION_ADDRS[$urandom_range(0, 2)];
        default: addr = 8'h40 + 8'($urandom_range(0, 63));
      endcase
      data = 16'($urandom);
      if (addr == ADDR_DECISION)
        data &= 16'h00FF;
      reg_access(write, addr, data, 0, result);
      if (is_decision(addr)) begin
        if (write)
          decision_written(int'(addr - ADDR_REPLACED_COUNT), result);
        else
          judge_decision(int'(addr - ADDR_REPLACED_COUNT), result, "between resets");
      end else if (result.acked && rst_n && result.ack_ps > core_release_ps) begin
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
    check_decisions("after the last of both resets");
    pulse_core_reset(RESET_CORE_PS);
    wait_cycles(20);
    play_case(1'b1);
    expect_case_decisions("small case after both resets");
  endtask

  // --------------------------------------------------------------------------
  // Port timing, counter clears and markers inside a frame
  // --------------------------------------------------------------------------

  // A further case after the run's own, with the counters cleared first
  // Requests back to back, each raised at the falling edge where reg_ack is
  // seen low. Outside resets the acknowledge is seen exactly five reg_clk
  // periods after the request.
  task automatic back_to_back_accesses();
    access_t     result;
    logic [7:0]  addr;
    logic [15:0] data;
    logic [15:0] value;
    bit          write;

    for (int k = 0; k < 48; k++) begin
      case ((k / 2) % 4)
        0:       addr = ADDR_THR_SCALE;
        1:       addr = ADDR_DET_FLOOR;
        2:       addr = ADDR_ID;
        default: addr = 8'h40 + 8'(k);
      endcase
      write = k % 2 == 0;
      if (write)
        value = 16'($urandom);
      data = (addr == ADDR_ID) ? ID_VALUE : (is_mapped(addr) ? value : 16'h0000);
      reg_access(write, addr, value, 0, result);
      assert (result.acked) else fail($sformatf("back-to-back access %0d was not acknowledged", k));
      assert (result.ack_ps - result.req_ps == 5 * reg_period_ps)
        else fail($sformatf("back-to-back access %0d (write %0d) of address %h acknowledged %0d ps after its request, expected %0d ps",
                            k, write, addr, result.ack_ps - result.req_ps, 5 * reg_period_ps));
      if (!write)
        assert (result.rdata == data)
          else fail($sformatf("back-to-back read of address %h gave %h, expected %h", addr, result.rdata, data));
    end
    reg_write_checked(ADDR_THR_SCALE, reset_value(ADDR_THR_SCALE));
    reg_write_checked(ADDR_DET_FLOOR, reset_value(ADDR_DET_FLOOR));
  endtask

  // Every counter holds a count of its own while every other address is
  // written, and each clear leaves the counters that still count.
  task automatic counter_clears_apart();
    pixel_t pixel;
    longint last;
    longint next;
    int     first;
    logic [15:0] data;

    reg_write_checked(ADDR_LINE_WIDTH, 16'd8);
    reg_write_checked(ADDR_OVERRUN_COUNT, 16'h0000);
    reg_write_checked(ADDR_MARKER_ERRORS, 16'h0000);
    reg_write_checked(ADDR_FRAME_COUNT, 16'h0000);

    // Two overruns in one frame, then three stray pixels. Pixel (3, 1) comes
    // late, so the engine whose turn it is is free when the overrun at (3, 2)
    // completes window (1, 0), which must still leave with code 3.
    first = pixel_queue.size();
    push_frame(cycle + 40, 4, SPACING, last);
    pixel_queue[first + 5].cycle -= 3;
    for (int i = first + 25; i < pixel_queue.size(); i++)
      pixel_queue[i].cycle += 30;
    pixel_queue[first + 26].cycle -= 10;
    wait_stream_done(3000);
    next = cycle + 20;
    for (int k = 0; k < 3; k++) begin
      pixel = scene_pixel(1, 4, 8, 3, 5000);
      pixel.cycle = next + k * (SPACING + 2);
      push_pixel(pixel);
    end
    wait_stream_done(400);
    check_counters(2, 3, 1, "before writes to other addresses");

    for (int addr = 0; addr < 256; addr++) begin
      if (addr >= ADDR_OVERRUN_COUNT && addr <= ADDR_FRAME_COUNT)
        continue;
      if (addr >= ADDR_LINE_WIDTH && addr <= ADDR_DECISION)
        data = (addr == ADDR_LINE_WIDTH) ? 16'd8 : reset_value(8'(addr));
      else if (addr == ADDR_TEST_CTRL)
        data = 16'h0000;
      else
        data = 16'hFFF0 ^ 16'(addr << 4);
      reg_write_checked(8'(addr), data);
    end
    check_counters(2, 3, 1, "after writes to every other address");

    reg_write_checked(ADDR_FRAME_COUNT, 16'h0000);
    check_counters(2, 3, 0, "after clearing FRAME_COUNT alone");
    reg_write_checked(ADDR_OVERRUN_COUNT, 16'h0000);
    check_counters(0, 3, 0, "after clearing OVERRUN_COUNT alone");
    reg_write_checked(ADDR_MARKER_ERRORS, 16'h0000);
    check_counters(0, 0, 0, "after clearing MARKER_ERRORS alone");
  endtask

  // MARKER_ERRORS read while stray pixels arrive in every cycle. A read
  // returns the value after the second clk edge that follows the reg_clk
  // edge taking the request, which counts the pixels up to the cycle of that
  // edge. Two counts either way are allowed for edges that meet.
  task automatic counter_reads_while_counting();
    access_t result;
    pixel_t  pixel;
    longint  first;
    longint  taken;
    int      count;
    int      reads;

    reg_write_checked(ADDR_MARKER_ERRORS, 16'h0000);
    wait_stream_done(400);
    first = cycle + 60;
    count = 4000;
    for (int k = 0; k < count; k++) begin
      pixel = scene_pixel(1, 5, 8, 3, 7000);
      pixel.cycle = first + k;
      push_pixel(pixel);
    end
    wait_cycle(first + 100);

    reads = 0;
    while (cycle < first + count - 300) begin
      reg_access(1'b0, ADDR_MARKER_ERRORS, 16'h0000, 0, result);
      assert (result.acked) else fail("MARKER_ERRORS read during stray pixels was not acknowledged");
      taken = cycle_at(result.req_ps + reg_period_ps / 2);
      assert (int'(result.rdata) >= int'(taken - first) - 2 && int'(result.rdata) <= int'(taken - first) + 2)
        else fail($sformatf("MARKER_ERRORS read at cycle %0d during a pixel per cycle gave %0d, expected %0d +- 2",
                            taken, result.rdata, taken - first));
      reads++;
      wait_cycles($urandom_range(0, 30));
    end
    wait_stream_done(400);
    reg_expect(ADDR_MARKER_ERRORS, 16'(count), "MARKER_ERRORS after stray pixels in every cycle");
    reg_write_checked(ADDR_MARKER_ERRORS, 16'h0000);
    $display("%0d MARKER_ERRORS reads during a pixel per cycle", reads);
  endtask

  // A pix_in_sof inside a frame is a marker error and must not latch a
  // LINE_WIDTH written during the frame.
  task automatic sof_inside_frame();
    longint start;
    longint last;
    int     first;

    reg_write_checked(ADDR_LINE_WIDTH, 16'd8);
    reg_write_checked(ADDR_MARKER_ERRORS, 16'h0000);
    wait_stream_done(400);

    for (int trial = 0; trial < 2; trial++) begin
      first = pixel_queue.size();
      start = cycle + 40;
      push_frame(start, 4, SPACING, last);
      if (trial == 0)
        pixel_queue[first + 19].sof = 1'b1;
      else
        pixel_queue[first + 16].sof = 1'b1;
      wait_cycle(start + 2 * SPACING);
      reg_write_checked(ADDR_LINE_WIDTH, 16'd9 + 16'(trial));
      wait_stream_done(3000);
      reg_expect(ADDR_MARKER_ERRORS, 16'(trial + 1), "MARKER_ERRORS after a sof inside a frame");
      reg_expect(ADDR_LINE_WIDTH, 16'd9 + 16'(trial), "LINE_WIDTH written during a frame");
      reg_write_checked(ADDR_LINE_WIDTH, 16'd8);
    end
    reg_write_checked(ADDR_MARKER_ERRORS, 16'h0000);
  endtask

  // Every counter holds a count of its own while each unmapped address is
  // written and read.  Flat frames of 3, 4 and 5 rows leave all their pixels
  // with code 1, 2 and 3 (see clears_meet_counts).
  task automatic unmapped_while_counting();
    localparam int HEIGHTS [3] = '{3, 4, 5};
    access_t     clear;
    pixel_t      pixel;
    longint      last;
    logic [15:0] data;
    int          accesses;

    reg_write_checked(ADDR_LINE_WIDTH, 16'd8);
    reg_write_checked(ADDR_OVERRUN_COUNT, 16'h0000);
    reg_write_checked(ADDR_MARKER_ERRORS, 16'h0000);
    reg_write_checked(ADDR_FRAME_COUNT, 16'h0000);
    wait_stream_done(400);
    foreach (DECISION_ADDRS[i])
      clear_decision(i, 0, clear);

    foreach (HEIGHTS[i]) begin
      case (i)
        0:       reg_write_checked(ADDR_DECISION, 16'h00F0);
        1:       reg_write_checked(ADDR_DECISION, 16'h0000);
        default: begin
          reg_write_checked(ADDR_DECISION, 16'h00C4);
          reg_write_checked(ADDR_MIN_SUPPORT, 16'd511);
        end
      endcase
      push_flat_rows(cycle + 40, HEIGHTS[i], last);
      wait_stream_done(3000);
    end
    reg_write_checked(ADDR_MIN_SUPPORT, 16'd90);

    // one stray pixel for MARKER_ERRORS
    pixel = scene_pixel(1, 3, 8, 3, 5000);
    pixel.cycle = cycle + 40;
    push_pixel(pixel);
    wait_stream_done(400);

    check_counters(0, 1, 3, "after three flat frames and a stray pixel");
    if (COUNTERS)
      foreach (DECISION_ADDRS[i])
        reg_expect(DECISION_ADDRS[i], 16'(8 * HEIGHTS[i]), "decision counter after three flat frames");
    check_decisions("after three flat frames");

    accesses = 0;
    for (int addr = 0; addr < 256; addr++) begin
      if (is_mapped(8'(addr)))
        continue;
      reg_write_checked(8'(addr), 16'hFFFF ^ 16'(addr));
      reg_read_value(8'(addr), data);
      assert (data == 16'h0000)
        else fail($sformatf("unmapped address %h reads %h while the counters hold counts", 8'(addr), data));
      accesses++;
    end
    $display("%0d unmapped addresses written and read while the counters hold counts", accesses);

    check_counters(0, 1, 3, "after writes and reads of every unmapped address");
    if (COUNTERS)
      foreach (DECISION_ADDRS[i])
        reg_expect(DECISION_ADDRS[i], 16'(8 * HEIGHTS[i]), "decision counter after every unmapped address");
    check_decisions("after writes and reads of every unmapped address");
    reg_write_checked(ADDR_MARKER_ERRORS, 16'h0000);
    reg_write_checked(ADDR_FRAME_COUNT, 16'h0000);
  endtask

  // --------------------------------------------------------------------------
  // Pixels at the end of a core reset
  // --------------------------------------------------------------------------

  // rst_n rises at a falling clk edge, and a lone pixel is sampled at one of
  // the rising edges that follow. Pixels at the first two edges are ignored,
  // and from the third edge on a pixel is taken.
  task automatic pixels_after_reset();
    pixel_t      pixel;
    logic [15:0] data;
    longint      release_cycle;
    bit          taken;
    string       what;

    wait_outputs_drained(400);
    for (int sample_edge = 1; sample_edge <= 4; sample_edge++) begin
      for (int with_sof = 0; with_sof < 2; with_sof++) begin
        @(negedge clk);
        core_reset_on();
        release_cycle = cycle + 40;
        pixel = with_sof ? scene_pixel(0, 0, 640, 4, 5000) : scene_pixel(1, 3, 640, 4, 5000);
        pixel.depth = 14'd4000;
        pixel.cycle = release_cycle + sample_edge - 1;
        push_pixel(pixel);
        wait_cycle(release_cycle);

        // the model takes pixels again from the third rising edge
        rst_n = 1'b1;
        core_release_ps = now_ps();
        transfers_since_reset = 0;
        @(posedge clk);
        @(posedge clk);
        model.hold = 1'b0;
        wait_cycles(4);

        taken = sample_edge >= 3;
        if (with_sof)
          what = $sformatf("a pixel with sof at rising edge %0d after rst_n rose", sample_edge);
        else
          what = $sformatf("a pixel without sof at rising edge %0d after rst_n rose", sample_edge);
        reg_read_value(ADDR_STATUS, data);
        assert (data[1:0] == {1'b0, taken && with_sof == 1})
          else fail($sformatf("STATUS %h after %s", data, what));
        reg_expect(ADDR_MARKER_ERRORS, 16'(taken && with_sof == 0), {"MARKER_ERRORS after ", what});
      end
    end
    pulse_core_reset(RESET_CORE_PS);
    wait_cycles(20);
  endtask

  // W = 8 frame at full spacing on one plane
  task automatic push_plane_frame(input longint start, input int height, input int base_depth, output longint last);
    pixel_t pixel;
    last = start;
    for (int row = 0; row < height; row++)
      for (int column = 0; column < 8; column++) begin
        pixel = scene_pixel(row, column, 8, height, base_depth);
        pixel.cycle = last;
        push_pixel(pixel);
        last += SPACING;
      end
    last -= SPACING;
  endtask

  // After a core reset, a frame is abandoned in row 2 by a BIST start, with
  // mask 0 (a hold of one cycle) and then with slot 0 alone (a hold of a
  // whole run). The next frame has an overrun at (1, 3), a column that the
  // abandoned row wrote in slot 2. The sequence number that the abandon
  // skips must keep that stale word out, so the overrun pixel's window sees
  // an invalid center and leaves with code 3.
  task automatic abandoned_row();
    access_t result;
    pixel_t  kept[$];
    longint  last;
    longint  due;
    int      first;

    for (int trial = 0; trial < 2; trial++) begin
      pulse_core_reset(RESET_CORE_PS);
      wait_cycles(20);
      reg_write_checked(ADDR_LINE_WIDTH, 16'd8);

      // rows 0 and 1 and columns 0 to 4 of row 2, on the plane of the next
      // frame, so that a stale center would be fitted
      first = pixel_queue.size();
      push_plane_frame(cycle + 40, 4, 6000, last);
      kept = pixel_queue[0:first + 20];
      pixel_queue = kept;
      pixel_queue[first + 19].depth = 14'(6000 + 3 * 3 - 2 * 2);
      pixel_queue[first + 19].amp   = 12'd1000;
      wait_cycle(pixel_queue[$].cycle + 30);
      reg_access(1'b1, ADDR_BIST_CTRL, (trial == 0) ? 16'h0001 : 16'h0011, 0, result);
      assert (result.acked) else fail("BIST start after a partial row was not acknowledged");
      model.hold = 1'b1;
      model.abandon();
      if (trial == 1)
        bist_wait(result.req_cycle, result.ack_cycle, 1, "BIST of slot 0 after a partial row");
      wait_cycles(20);
      model.hold = 1'b0;

      first = pixel_queue.size();
      push_plane_frame(cycle + 40, 5, 6000, last);
      pixel_queue[first + 11].cycle -= 4;
      due = pixel_queue[first + 29].cycle + LATENCY;
      wait_cycle(due);
      assert (pix_out_valid && pix_out_code == 2'd3 && !pix_out_sol && !pix_out_eol)
        else fail($sformatf("window of the overrun pixel (1, 3) after a row abandoned by BIST mask %0d: valid %0d code %0d",
                            trial, pix_out_valid, pix_out_code));
      wait_stream_done(2000);
    end
  endtask

  // --------------------------------------------------------------------------
  // Rows abandoned at chosen columns and line sequence numbers
  // --------------------------------------------------------------------------

  // These frames lie exactly on one plane, with amplitudes drawn from a
  // state of their own, so that every window with a valid center is fitted
  // whatever the random draws before them.
  int unsigned plane_state = 32'h1;

  function automatic int plane_random(int low, int high);
    plane_state ^= plane_state << 13;
    plane_state ^= plane_state >> 17;
    plane_state ^= plane_state << 5;
    return low + int'(plane_state % 32'(high - low + 1));
  endfunction

  function automatic pixel_t plane_pixel(int row, int column, int height);
    pixel_t pixel;
    pixel.sof   = row == 0 && column == 0;
    pixel.sol   = column == 0;
    pixel.eol   = column == 7;
    pixel.eof   = row == height - 1 && column == 7;
    pixel.depth = 14'(6000 + 3 * column - 2 * row);
    pixel.amp   = 12'(plane_random(400, 3000));
    return pixel;
  endfunction

  // The first count pixels of a W = 8 frame of the given height, S apart
  task automatic push_plane_pixels(input longint start, input int count, input int height,
                                   output longint cycles[$]);
    pixel_t pixel;
    cycles.delete();
    for (int position = 0; position < count; position++) begin
      pixel = plane_pixel(position / 8, position % 8, height);
      pixel.cycle = start + longint'(position) * SPACING;
      cycles.push_back(pixel.cycle);
      push_pixel(pixel);
    end
  endtask

  typedef struct {
    longint due;
    int     row;
    int     column;
    bit     overrun;
  } probe_t;

  localparam int NEIGHBOURS [4] = '{1, -1, 2, -2};

  // After a core reset, a frame of warm_rows rows, then a frame abandoned by
  // a BIST start after full_rows rows and the first `column` pixels of the
  // next row. The six-row frame that follows has one overrun in each of rows
  // 0 to 3. Rows 0 and 3 take theirs in a column that the abandoned row
  // wrote (column 1 where the row was abandoned at its start), rows 1 and 2
  // in columns four and five further on. The window of each overrun pixel
  // must leave with code 3, whatever older rows the line buffer holds, and
  // the window of the pixel beside it passes with its input depth, which
  // shows that a valid center there is fitted.
  task automatic abandoned_row_case(input int warm_rows, input int full_rows, input int column,
                                    input logic [3:0] mask);
    access_t result;
    longint  cycles[$];
    probe_t  probes[$];
    probe_t  probe;
    pixel_t  pixel;
    bit      overrun_at[int];
    int      overrun_column [4];
    int      position;
    int      next;
    longint  event_cycle;
    string   what;

    what = $sformatf("after %0d + %0d rows and a row abandoned at column %0d by BIST mask %b", warm_rows,
                     full_rows, column, mask);
    plane_state = 32'h2545_F491 ^ 32'(warm_rows * 64 + full_rows * 8 + column);
    pulse_core_reset(RESET_CORE_PS);
    wait_cycles(20);
    reg_write_checked(ADDR_LINE_WIDTH, 16'd8);

    push_plane_pixels(cycle + 40, 8 * warm_rows, warm_rows, cycles);
    wait_stream_done(4000);

    push_plane_pixels(cycle + 40, 8 * full_rows + column, full_rows + 3, cycles);
    wait_cycle(cycles[$] + 30);
    reg_access(1'b1, ADDR_BIST_CTRL, 16'h0001 | (16'(mask) << 4), 0, result);
    assert (result.acked) else fail({what, ": BIST start was not acknowledged"});
    model.hold = 1'b1;
    model.abandon();
    if (mask != 4'b0000)
      bist_wait(result.req_cycle, result.ack_cycle, 1, {"BIST ", what});
    wait_cycles(20);
    model.hold = 1'b0;

    // next frame with its overruns; a stray pixel just before the sof makes
    // an overrun of pixel (0, 0)
    overrun_column[0] = (column > 0) ? column - 1 : 1;
    overrun_column[3] = overrun_column[0];
    overrun_column[2] = (overrun_column[0] + 4) % 8;
    overrun_column[1] = (overrun_column[0] + 5) % 8;
    if (overrun_column[0] == 0) begin
      pixel = plane_pixel(1, 1, 6);
      pixel.cycle = cycle + 40 - SPACING;
      push_pixel(pixel);
    end
    push_plane_pixels(cycle + 40, 48, 6, cycles);
    for (int row = 0; row < 4; row++) begin
      position = pixel_queue.size() - 48 + 8 * row + overrun_column[row];
      pixel_queue[position].cycle -= 4;
      cycles[8 * row + overrun_column[row]] -= 4;
      overrun_at[8 * row + overrun_column[row]] = 1'b1;
    end

    // each overrun center and a pixel beside it, by the cycle of the event
    // that completes its window; a window completed by an overrun is never
    // fitted, so no probe may have one
    for (int row = 0; row < 4; row++) begin
      probe.row     = row;
      probe.column  = overrun_column[row];
      probe.overrun = 1'b1;
      position = 8 * row + overrun_column[row] + 18;
      assert (!overrun_at.exists(position)) else fail($sformatf("%s: overrun at (%0d, %0d) completed by an overrun", what, row, probe.column));
      probes.push_back(probe);
      probe.overrun = 1'b0;
      foreach (NEIGHBOURS[k]) begin
        next = overrun_column[row] + NEIGHBOURS[k];
        position = 8 * row + next;
        if (next >= 0 && next < 8 && !overrun_at.exists(position) && !overrun_at.exists(position + 18)) begin
          probe.column = next;
          probes.push_back(probe);
          break;
        end
      end
    end
    foreach (probes[i]) begin
      position = 8 * probes[i].row + probes[i].column + 18;
      event_cycle = (position < 48) ? cycles[position] : cycles[47] + longint'(position - 47) * SPACING;
      probes[i].due = event_cycle + LATENCY;
    end
    assert (probes.size() == 8) else fail($sformatf("%s: %0d windows to probe, expected 8", what, probes.size()));
    probes.sort() with (item.due);

    foreach (probes[i]) begin
      wait_cycle(probes[i].due);
      if (probes[i].overrun)
        assert (pix_out_valid && pix_out_code == 2'd3 && pix_out_depth == 14'd0)
          else fail($sformatf("window of the overrun pixel (%0d, %0d) %s: valid %0d code %0d depth %0d",
                              probes[i].row, probes[i].column, what, pix_out_valid, pix_out_code, pix_out_depth));
      else
        assert (pix_out_valid && pix_out_code == 2'd0
                && pix_out_depth == 14'(6000 + 3 * probes[i].column - 2 * probes[i].row))
          else fail($sformatf("window of pixel (%0d, %0d) beside an overrun %s: valid %0d code %0d depth %0d, expected code 0 depth %0d",
                              probes[i].row, probes[i].column, what, pix_out_valid, pix_out_code, pix_out_depth,
                              6000 + 3 * probes[i].column - 2 * probes[i].row));
    end
    wait_stream_done(2000);
  endtask

  // The row's line sequence number at the hold, counted from rst_n, is
  // warm_rows + full_rows. The cases set each of its bits both ways, and hold
  // the input at the first, second, next-to-last and last column. The slot
  // that the BIST tests is the one after the next frame's row 0, so that its
  // cleared words hide no stale row that the overruns look for.
  task automatic abandoned_rows();
    abandoned_row_case(6, 4, 5, 4'b0001);
    abandoned_row_case(4, 0, 1, 4'b0100);
    abandoned_row_case(4, 1, 7, 4'b1000);
    abandoned_row_case(4, 2, 6, 4'b0001);
    abandoned_row_case(4, 3, 0, 4'b0001);
    abandoned_row_case(5, 2, 3, 4'b0010);
    abandoned_row_case(4, 2, 0, 4'b0000);
  endtask

  // reg_rdata changes only at the edge where reg_ack rises, apart from the
  // clear by a reset
  logic [15:0] rdata_seen     = '0;
  logic        ack_seen_rdata = 1'b0;
  int          quiet_edges    = 0;

  always @(posedge reg_clk) begin
    if (!rst_n || !reg_rst_n)
      quiet_edges <= 0;
    else
      quiet_edges <= quiet_edges + 1;
  end

  always @(negedge reg_clk) begin
    if (judge_port && quiet_edges > 4 && reg_rdata !== rdata_seen)
      assert (reg_ack && !ack_seen_rdata)
        else fail($sformatf("reg_rdata changed from %h to %h without a rising reg_ack", rdata_seen, reg_rdata));
    rdata_seen     = reg_rdata;
    ack_seen_rdata = reg_ack;
  end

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
    if (flush_outputs > 0)
      $display("%0d flush outputs checked at eof + %0d k + %0d, the first of a frame at eof + %0d to %0d",
               flush_outputs, SPACING, LATENCY, first_flush_min, first_flush_max);
    if (COUNTERS)
      $display("%0d decision counter reads checked against the pixels sent", decision_reads);
    $display("run %s ends at %0.1f us", test_name, $realtime / 1000.0);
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
      "overrun":   return 2.0;
      "wide":      return 3.5;
      "overlap":   return 4.0;
      "registers": return 3.0;
      "bist":      return 4.0;
      "scan":      return 3.0;
      "reset_core": return 2.5;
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
      "workload": run_case_test(test_name);
      "wide": begin
        run_case_test(test_name);
        if (ENGINES == 3)
          run_next_case("full_rate");
      end
      "small": begin
        run_case_test(test_name);
        run_next_case("thresholds");
        run_next_case("rounding");
        if (ENGINES == 3)
          run_next_case("three_requests");
      end
      "overlap": begin
        run_case_test(test_name);
        run_next_case("extremes");
        extremes_on_every_engine();
        run_rule_cases();
      end
      "sparse": begin
        run_case_test(test_name);
        run_next_case("limits");
        if (ENGINES == 3)
          run_next_case("two_requests");
      end
      "overrun": begin
        run_case_test(test_name);
        run_frame_burst();
        counter_reads_while_counting();
      end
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
