// ----------------------------------------------------------------------------
// fpf_tb_pkg.sv  Testbench constants and pixel stream model
// ----------------------------------------------------------------------------

// The design file sets these for fpf_eco and fpf16.  Release 1.0 sets none.
`ifndef FPF_TOP
`define FPF_TOP fpf
`endif
`ifndef FPF_ENGINES
`define FPF_ENGINES 2
`endif
`ifndef FPF_COUNTERS
`define FPF_COUNTERS 0
`endif
`ifndef FPF_ID
`define FPF_ID 16'h4650
`endif
`ifndef FPF_CASES
`define FPF_CASES "tests/cases"
`endif

package fpf_tb_pkg;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  localparam int    ENGINES   = `FPF_ENGINES;
  localparam bit    COUNTERS  = `FPF_COUNTERS;
  localparam int    ID_VALUE  = `FPF_ID;
  localparam string CASE_DIR  = `FPF_CASES;

  // --------------------------------------------------------------------------
  // Stream timing
  // --------------------------------------------------------------------------

  localparam int SPACING = 48 / ENGINES;
  localparam int LATENCY = 67;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_LINE_WIDTH     = 8'h01;
  localparam logic [7:0] ADDR_THR_SCALE      = 8'h02;
  localparam logic [7:0] ADDR_AMP_MIN        = 8'h03;
  localparam logic [7:0] ADDR_WEIGHT_LO      = 8'h04;
  localparam logic [7:0] ADDR_WEIGHT_HI      = 8'h05;
  localparam logic [7:0] ADDR_MIN_SUPPORT    = 8'h06;
  localparam logic [7:0] ADDR_DET_FLOOR      = 8'h07;
  localparam logic [7:0] ADDR_DECISION       = 8'h08;
  localparam logic [7:0] ADDR_STATUS         = 8'h09;
  localparam logic [7:0] ADDR_OVERRUN_COUNT  = 8'h0A;
  localparam logic [7:0] ADDR_MARKER_ERRORS  = 8'h0B;
  localparam logic [7:0] ADDR_FRAME_COUNT    = 8'h0C;
  localparam logic [7:0] ADDR_REPLACED_COUNT = 8'h0D;
  localparam logic [7:0] ADDR_OUTLIER_COUNT  = 8'h0E;
  localparam logic [7:0] ADDR_NO_FIT_COUNT   = 8'h0F;
  localparam logic [7:0] ADDR_BIST_CTRL      = 8'h10;
  localparam logic [7:0] ADDR_BIST_STATUS    = 8'h11;
  localparam logic [7:0] ADDR_BIST_FAIL      = 8'h12;
  localparam logic [7:0] ADDR_BIST_FAIL_ADDR = 8'h13;
  localparam logic [7:0] ADDR_TEST_CTRL      = 8'h20;
  localparam logic [7:0] ADDR_SCAN_IN        = 8'h21;
  localparam logic [7:0] ADDR_SCAN_OUT       = 8'h22;

  // The decision counters at 0x0D to 0x0F are unmapped in release 1.0.
  function automatic bit is_mapped(logic [7:0] addr);
    return addr <= (COUNTERS ? ADDR_NO_FIT_COUNT : ADDR_FRAME_COUNT) || (addr >= 8'h10 && addr <= 8'h13)
           || (addr >= 8'h20 && addr <= 8'h22);
  endfunction

  function automatic bit is_decision(logic [7:0] addr);
    return COUNTERS && addr >= ADDR_REPLACED_COUNT && addr <= ADDR_NO_FIT_COUNT;
  endfunction

  function automatic logic [15:0] reset_value(logic [7:0] addr);
    case (addr)
      ADDR_ID:          return ID_VALUE;
      ADDR_LINE_WIDTH:  return 16'd640;
      ADDR_THR_SCALE:   return 16'd2560;
      ADDR_AMP_MIN:     return 16'd16;
      ADDR_WEIGHT_LO:   return 16'h9CEF;
      ADDR_WEIGHT_HI:   return 16'h0136;
      ADDR_MIN_SUPPORT: return 16'd90;
      ADDR_DET_FLOOR:   return 16'd256;
      ADDR_DECISION:    return 16'h00C4;
      default:          return 16'h0000;
    endcase
  endfunction

  // Bits that a parameter register stores
  function automatic logic [15:0] parameter_mask(logic [7:0] addr);
    case (addr)
      ADDR_LINE_WIDTH:  return 16'h07FF;
      ADDR_AMP_MIN:     return 16'h0FFF;
      ADDR_MIN_SUPPORT: return 16'h01FF;
      ADDR_DECISION:    return 16'h00FF;
      default:          return 16'hFFFF;
    endcase
  endfunction

  // Value that reads back after a write, for values below 2048
  function automatic logic [15:0] parameter_readback(logic [7:0] addr, logic [15:0] data);
    int width;
    if (addr == ADDR_LINE_WIDTH) begin
      width = int'(data);
      if (width < 8) width = 8;
      if (width > 1024) width = 1024;
      return 16'(width);
    end
    return data & parameter_mask(addr);
  endfunction

  // --------------------------------------------------------------------------
  // Stream records
  // --------------------------------------------------------------------------

  typedef struct {
    longint      cycle;
    bit          sof;
    bit          sol;
    bit          eol;
    bit          eof;
    logic [11:0] amp;
    logic [13:0] depth;
  } pixel_t;

  typedef struct {
    longint      cycle;
    int          frame;
    int          row;
    int          column;
    logic [3:0]  markers;
    bit          by_overrun;
    bit          center_valid;
    bit          center_unsure;
    logic [13:0] center_depth;
    bit          optional;
    int          flush_event;
    longint      frame_end;
  } window_t;

  typedef struct {
    longint cycle;
    int     frame;
    int     row;
    int     column;
    int     width;
    int     height;
    int     index;
    longint frame_end;
  } flush_t;

  function automatic longint position_key(int frame, int row, int column);
    return (longint'(frame) << 32) | (longint'(row) << 11) | longint'(column);
  endfunction

  // --------------------------------------------------------------------------
  // Pixel stream model
  // --------------------------------------------------------------------------

  // Frame control as seen from the input ports: positions, markers, spacing,
  // the flush schedule and the event that completes each window.
  class stream_model;

    // register image
    int          line_width_reg;
    int          amp_min;

    // frame control
    bit          hold;
    bit          in_frame;
    int          frame;
    int          width;
    int          row;
    int          column;
    longint      last_pixel;
    bit          have_last;
    longint      flush_end;
    flush_t      flushes[$];
    bit          uncertain;

    // A pixel that completes a window in the cycle of a flush event is lost,
    // and an eof while a flush runs cuts it (interface specification,
    // section 4.2). The cut flushes' ends as they were scheduled.
    longint      last_flush_cycle;
    bit          last_flush_reads;
    int          lost;
    longint      cut_flush_ends[$];

    // results
    window_t     windows[$];
    logic [15:0] centers[longint];
    int          frame_overruns[int];
    int          overruns;
    int          marker_errors;
    int          frames_ended;
    longint      frame_end_cycles[$];

    // LINE_WIDTH checked against, or derived from, the expected frame widths
    bit          planning;
    bit          plan_schedule;
    longint      latch_cycles[$];
    int          planned_width[$];
    longint      last_latch;
    longint      width_write_cycle[$];
    int          width_write_value[$];
    longint      width_write_deadline[$];
    string       plan_errors[$];

    function new();
      frame = -1;
      width = 640;
      row = 0;
      column = 0;
      last_pixel = 0;
      overruns = 0;
      marker_errors = 0;
      frames_ended = 0;
      last_flush_cycle = -1;
      lost = 0;
      planning = 0;
      plan_schedule = 0;
      last_latch = -1;
      reset_registers();
      reset_state();
    endfunction

    function void reset_registers();
      line_width_reg = 640;
      amp_min = 16;
    endfunction

    function void reset_state();
      hold = 0;
      in_frame = 0;
      have_last = 0;
      uncertain = 0;
      flush_end = -1;
      flushes.delete();
    endfunction

    function void abandon();
      in_frame = 0;
      flush_end = -1;
      flushes.delete();
    endfunction

    function bit busy();
      return in_frame || flushes.size() > 0;
    endfunction

    function void write_register(logic [7:0] addr, logic [15:0] data);
      if (addr == ADDR_LINE_WIDTH)
        line_width_reg = int'(parameter_readback(addr, data));
      if (addr == ADDR_AMP_MIN)
        amp_min = int'(data[11:0]);
    endfunction

    function void advance(longint now);
      flush_t flush;
      int     count;
      while (flushes.size() > 0 && flushes[0].cycle <= now) begin
        flush = flushes.pop_front();
        last_flush_cycle = flush.cycle;
        last_flush_reads = flush.row < flush.height + 2;
        count = windows.size();
        complete(flush.cycle, flush.frame, flush.row, flush.column, flush.width, flush.height, 1'b0);
        if (windows.size() > count) begin
          windows[$].flush_event = flush.index;
          windows[$].frame_end   = flush.frame_end;
        end
      end
    endfunction

    function void complete(longint now, int event_frame, int event_row, int event_column,
                           int event_width, int event_height, bit by_overrun);
      window_t     window;
      logic [15:0] center;
      longint      key;

      if (event_column >= 2 && event_row >= 2) begin
        window.row    = event_row - 2;
        window.column = event_column - 2;
      end else if (event_column < 2 && event_row >= 3) begin
        window.row    = event_row - 3;
        window.column = event_width - 2 + event_column;
      end else begin
        return;
      end

      window.cycle       = now;
      window.frame       = event_frame;
      window.by_overrun  = by_overrun;
      window.optional    = uncertain;
      window.flush_event = 0;
      window.frame_end   = -1;
      window.markers     = {window.row == 0 && window.column == 0,
                            window.column == 0,
                            window.column == event_width - 1,
                            window.row == event_height - 1 && window.column == event_width - 1};

      key = position_key(event_frame, window.row, window.column);
      center = centers.exists(key) ? centers[key] : 16'h0000;
      centers.delete(key);
      window.center_valid = center[14];
      window.center_depth = center[13:0];
      window.center_unsure = frame_overruns.exists(event_frame);
      windows.push_back(window);
    endfunction

    function void latch_width(longint now);
      if (planning && !plan_schedule && frame < planned_width.size() && planned_width[frame] != line_width_reg)
        plan_errors.push_back($sformatf("frame %0d has width %0d but starts with LINE_WIDTH %0d",
                                        frame, planned_width[frame], line_width_reg));
      if (planning && plan_schedule && frame < planned_width.size() && planned_width[frame] != line_width_reg) begin
        if (last_latch < 0) begin
          plan_errors.push_back($sformatf("frame %0d has width %0d but LINE_WIDTH is %0d before the stream",
                                          frame, planned_width[frame], line_width_reg));
        end else begin
          width_write_cycle.push_back(last_latch + 2 * SPACING);
          width_write_value.push_back(planned_width[frame]);
          width_write_deadline.push_back(now);
        end
        line_width_reg = planned_width[frame];
      end
      width = line_width_reg;
      last_latch = now;
      latch_cycles.push_back(now);
    endfunction

    function void pixel(longint now, pixel_t p);
      bit     overrun;
      bit     starts;
      bit     error;
      bit     is_lost;
      flush_t flush;

      advance(now);
      if (hold)
        return;

      overrun = have_last && (now - last_pixel < SPACING);
      last_pixel = now;
      have_last = 1;
      if (overrun)
        overruns++;

      // frame start
      starts = 0;
      if (!in_frame) begin
        if (!p.sof) begin
          marker_errors++;
          return;
        end
        starts = 1;
        in_frame = 1;
        frame++;
        row = 0;
        column = 0;
        if (flush_end < now)
          latch_width(now);
        else if (planning && frame < planned_width.size() && planned_width[frame] != width)
          plan_errors.push_back($sformatf("frame %0d starts during a flush but has width %0d, not %0d",
                                          frame, planned_width[frame], width));
      end

      // marker check
      error = (p.sof && !starts) || (p.sol != (column == 0)) || (p.eol != (column == width - 1))
              || (p.eof && !(column == width - 1 && row >= 2));
      if (error)
        marker_errors++;

      // a lost pixel is neither stored nor completes its window; (2, 0) and
      // (2, 1) are lost only to a flush event that reads
      is_lost = last_flush_cycle == now
                && (row >= 3 || (row == 2 && column >= 2) || (row == 2 && last_flush_reads));
      if (is_lost)
        lost++;

      // an unwritten word can alias an older row of the same slot
      if (overrun || is_lost)
        frame_overruns[frame] = 1;
      centers[position_key(frame, row, column)] = {1'b0, !overrun && !is_lost && p.depth != 0 && int'(p.amp) >= amp_min,
                                                   p.depth};
      if (!is_lost)
        complete(now, frame, row, column, width, -1, overrun);

      // frame end and flush schedule
      if (p.eof && column == width - 1 && row >= 2) begin
        in_frame = 0;
        frames_ended++;
        frame_end_cycles.push_back(now);
        if (flushes.size() > 0) begin
          cut_flush_ends.push_back(flush_end);
          flushes.delete();
        end
        for (int k = 1; k <= 2 * width + 2; k++) begin
          flush.cycle     = now + longint'(k) * SPACING;
          flush.frame     = frame;
          flush.row       = row + 1 + (k - 1) / width;
          flush.column    = (k - 1) % width;
          flush.width     = width;
          flush.height    = row + 1;
          flush.index     = k;
          flush.frame_end = now;
          flushes.push_back(flush);
        end
        flush_end = now + longint'(2 * width + 2) * SPACING;
      end else begin
        column++;
        if (column == width) begin
          column = 0;
          row++;
        end
      end
    endfunction

  endclass

endpackage
