Change 1.1: the testbench reads the case files of the patched copy and checks the decision
counters at 0x0D to 0x0F against the model's counts and the output pixels sent, through
clears, saturation, both resets and scan mode, within the twelve runs of 1.0.

diff -u a/tb/fpf_tb.sv b/tb/fpf_tb.sv
--- a/tb/fpf_tb.sv
+++ b/tb/fpf_tb.sv
@@ -471,6 +471,7 @@
   longint transfers_since_reset = 0;
   longint acks_seen             = 0;
   longint core_release_ps       = 0;
+  longint reset_event_ps        = 0;
   int     reset_epoch           = 0;
 
   function automatic bit at_reg_negedge();
@@ -642,6 +643,8 @@
     if (verbose)
       $display("%0.3f ns cycle %0d: rst_n low", $realtime, cycle);
     rst_n = 1'b0;
+    reset_event_ps = now_ps();
+    decisions_reset();
     model.reset_registers();
     model.reset_state();
     model.hold = 1'b1;
@@ -659,6 +662,7 @@
       $display("%0.3f ns cycle %0d: rst_n high", $realtime, cycle);
     rst_n = 1'b1;
     core_release_ps = now_ps();
+    reset_event_ps = now_ps();
     model.hold = 1'b0;
     transfers_since_reset = 0;
   endfunction
@@ -669,6 +673,7 @@
     if (verbose)
       $display("%0.3f ns cycle %0d: reg_rst_n low%s", $realtime, cycle, abort && master_waiting ? ", request withdrawn" : "");
     reg_rst_n = 1'b0;
+    reset_event_ps = now_ps();
     if (abort && master_waiting) begin
       reg_req = 1'b0;
       master_abort = 1'b1;
@@ -681,6 +686,7 @@
     if (verbose)
       $display("%0.3f ns cycle %0d: reg_rst_n high", $realtime, cycle);
     reg_rst_n = 1'b1;
+    reset_event_ps = now_ps();
     master_in_reset = 1'b0;
     transfers_since_reset = 0;
   endfunction
@@ -700,6 +706,168 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Decision counters
+  // --------------------------------------------------------------------------
+
+  localparam logic [7:0] DECISION_ADDRS [3] = '{ADDR_REPLACED_COUNT, ADDR_OUTLIER_COUNT, ADDR_NO_FIT_COUNT};
+  localparam string      DECISION_NAMES [3] = '{"REPLACED_COUNT", "OUTLIER_COUNT", "NO_FIT_COUNT"};
+
+  // cycles of the output pixels sent with codes 1 to 3
+  longint sent_cycles [3][$];
+
+  // Each counter holds the pixels sent after its last clear or core reset,
+  // which lies somewhere in cycles origin_first to origin_last.
+  bit     origin_known [3]  = '{1'b1, 1'b1, 1'b1};
+  longint origin_first [3]  = '{0, 0, 0};
+  longint origin_last  [3]  = '{0, 0, 0};
+  longint core_reset_cycle  = 0;
+  int     decision_reads    = 0;
+
+  // Constant indexes only, because the simulator pushes to the wrong queue
+  // when the index is a variable.
+  always @(negedge clk) begin
+    if (rst_n && !scan_mode_on && pix_out_valid) begin
+      case (pix_out_code)
+        2'd1:    sent_cycles[0].push_back(cycle);
+        2'd2:    sent_cycles[1].push_back(cycle);
+        2'd3:    sent_cycles[2].push_back(cycle);
+        default: ;
+      endcase
+    end
+  end
+
+  function automatic int sent_before(int index, longint limit);
+    int low;
+    int high;
+    int middle;
+    low = 0;
+    high = sent_cycles[index].size();
+    while (low < high) begin
+      middle = (low + high) / 2;
+      if (sent_cycles[index][middle] < limit)
+        low = middle + 1;
+      else
+        high = middle;
+    end
+    return low;
+  endfunction
+
+  // Pixels of one code sent in cycles first to last, as the counter holds them
+  function automatic int sent_between(int index, longint first, longint last);
+    int count;
+    count = sent_before(index, last + 1) - sent_before(index, first);
+    return count > 16'hFFFF ? 16'hFFFF : count;
+  endfunction
+
+  function automatic void decisions_reset();
+    core_reset_cycle = cycle;
+    foreach (origin_known[i]) begin
+      origin_known[i] = 1'b1;
+      origin_first[i] = cycle;
+      origin_last[i]  = cycle;
+    end
+  endfunction
+
+  function automatic void decisions_unknown();
+    foreach (origin_known[i])
+      origin_known[i] = 1'b0;
+  endfunction
+
+  function automatic longint next_reg_posedge(longint time_ps);
+    if (time_ps <= reg_first_ps)
+      return reg_first_ps;
+    return reg_first_ps + ((time_ps - reg_first_ps + reg_period_ps - 1) / reg_period_ps) * reg_period_ps;
+  endfunction
+
+  // The port takes the request at the first reg_clk rising edge after it
+  // rises, and e1 is the next clk edge, which ends the cycle returned. Edge
+  // e1 may be one earlier where the two edges fall together. Only an access
+  // well clear of every reset is timed this way, because a port that is
+  // still in reset or busy takes the request later.
+  function automatic longint first_clk_edge(access_t result, output bit early);
+    longint edge_ps;
+    longint phase_ps;
+    early = 1'b0;
+    if (!result.acked || result.req_ps < reset_event_ps + 8 * reg_period_ps)
+      return -1;
+    edge_ps = next_reg_posedge(result.req_ps + 1);
+    phase_ps = (edge_ps - clk_first_ps) % clk_period_ps;
+    early = phase_ps < 100;
+    return (edge_ps - clk_first_ps) / clk_period_ps + 1;
+  endfunction
+
+  // A clear acts at e4, so pixels counted up to e4 are cleared, the one at
+  // e5 may fall either side, and those from e6 on are counted after it.
+  // Without that timing the clear lies between request and acknowledge. It
+  // never lies before the last core reset, and a write that was not
+  // acknowledged may still land later.
+  function automatic void decision_written(int index, access_t result);
+    longint first;
+    longint last;
+    longint e1;
+    bit     early;
+    e1 = first_clk_edge(result, early);
+    first = e1 < 0 ? result.req_cycle : e1 + (early ? 2 : 3);
+    last  = e1 < 0 ? result.ack_cycle : e1 + 4;
+    origin_known[index] = result.acked;
+    origin_first[index] = first > core_reset_cycle ? first : core_reset_cycle;
+    origin_last[index]  = last > core_reset_cycle ? last : core_reset_cycle;
+  endfunction
+
+  // A read includes the pixels counted up to e2 and none from e4 on, or
+  // every pixel sent before its request and none after its acknowledge.
+  function automatic void judge_decision(int index, access_t result, string what);
+    int     least;
+    int     most;
+    longint e1;
+    bit     early;
+    if (!result.acked || !rst_n || result.ack_ps <= core_release_ps || scan_mode_on || !origin_known[index])
+      return;
+    e1 = first_clk_edge(result, early);
+    least = sent_between(index, origin_last[index] + 1, e1 < 0 ? result.req_cycle - 1 : e1 + (early ? 0 : 1));
+    most  = sent_between(index, origin_first[index] + 1, e1 < 0 ? result.ack_cycle - 1 : e1 + 2);
+    decision_reads++;
+    if (least == most)
+      assert (int'(result.rdata) == least)
+        else fail($sformatf("%s: %s reads %0d, expected %0d", what, DECISION_NAMES[index], result.rdata, least));
+    else
+      assert (int'(result.rdata) >= least && int'(result.rdata) <= most)
+        else fail($sformatf("%s: %s reads %0d, expected %0d to %0d", what, DECISION_NAMES[index], result.rdata,
+                            least, most));
+  endfunction
+
+  task automatic check_decision(input int index, input string what, output logic [15:0] value);
+    access_t result;
+    reg_access(1'b0, DECISION_ADDRS[index], 16'h0000, 0, result);
+    assert (result.acked) else fail($sformatf("read of %s was not acknowledged", DECISION_NAMES[index]));
+    judge_decision(index, result, what);
+    value = result.rdata;
+  endtask
+
+  task automatic check_decisions(string what);
+    logic [15:0] value;
+    foreach (DECISION_ADDRS[i])
+      check_decision(i, what, value);
+  endtask
+
+  // After a stream that started from cleared counters
+  task automatic expect_case_decisions(string what);
+    logic [15:0] value;
+    foreach (DECISION_ADDRS[i]) begin
+      check_decision(i, what, value);
+      assert (value == case_counts[2 + i])
+        else fail($sformatf("%s: %s reads %0d, %s.counts gives %0d", what, DECISION_NAMES[i], value, case_name,
+                            case_counts[2 + i]));
+    end
+  endtask
+
+  task automatic clear_decision(input int index, input longint start_ps, output access_t result);
+    reg_access(1'b1, DECISION_ADDRS[index], 16'($urandom), start_ps, result);
+    assert (result.acked) else fail($sformatf("clear of %s was not acknowledged", DECISION_NAMES[index]));
+    decision_written(index, result);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Fixed cases
   // --------------------------------------------------------------------------
 
@@ -708,10 +876,11 @@
   logic [23:0] cfg_mem [0:255];
   logic [47:0] stim_mem [0:CASE_WORDS-1];
   logic [47:0] expect_mem [0:CASE_WORDS-1];
-  logic [15:0] counts_mem [0:1];
+  // bit 16 marks an entry that the counts file did not give
+  logic [16:0] counts_mem [0:4];
   logic [47:0] writes_mem [0:63];
 
-  string       case_dir = "tests/cases";
+  string       case_dir = "build/fpf_eco/src/tests/cases";
   string       case_name = "";
   logic [23:0] case_cfg[$];
   pixel_t      case_stim[$];
@@ -727,7 +896,7 @@
   int          case_marker_errors = 0;
   int          case_frames        = 0;
   bit          case_has_counts    = 1'b0;
-  logic [15:0] case_counts[2];
+  logic [15:0] case_counts[5];
   longint      stream_base        = 0;
 
   function automatic void load_case(string name);
@@ -743,8 +912,8 @@
       stim_mem[i] = '1;
     foreach (expect_mem[i])
       expect_mem[i] = '1;
-    counts_mem[0] = '1;
-    counts_mem[1] = '1;
+    foreach (counts_mem[i])
+      counts_mem[i] = 17'h10000;
     foreach (writes_mem[i])
       writes_mem[i] = '1;
 
@@ -794,15 +963,17 @@
       case_expect.push_back(expect_mem[i]);
     end
 
-    case_has_counts = counts_mem[0] != 16'hFFFF || counts_mem[1] != 16'hFFFF;
-    case_counts[0] = counts_mem[0];
-    case_counts[1] = counts_mem[1];
+    case_has_counts = 1'b1;
+    foreach (counts_mem[i]) begin
+      case_has_counts &= !counts_mem[i][16];
+      case_counts[i] = counts_mem[i][15:0];
+    end
 
     assert (case_stim.size() > 0 && case_stim.size() < CASE_WORDS - 1)
       else fail($sformatf("case %s has %0d input pixels", name, case_stim.size()));
     assert (case_expect.size() > 0 && case_expect.size() < CASE_WORDS - 1)
       else fail($sformatf("case %s has %0d output pixels", name, case_expect.size()));
-    assert (case_has_counts) else fail($sformatf("%s.counts is missing", name));
+    assert (case_has_counts) else fail($sformatf("%s.counts is missing or has fewer than five counters", name));
   endfunction
 
   // Runs the stream model over the whole case, checks it against the
@@ -1052,8 +1223,25 @@
   // Runs with the fixed cases
   // --------------------------------------------------------------------------
 
+  // Clears one decision counter once half of the case's outputs have left.
+  task automatic clear_in_stream(input int index, output access_t result);
+    wait (outputs_checked >= case_expect.size() / 2);
+    clear_decision(index, 0, result);
+  endtask
+
   task automatic run_case_test(string name);
-    bit probing;
+    bit          probing;
+    int          cleared;
+    access_t     clear;
+    logic [15:0] value;
+
+    case (name)
+      "wide":    cleared = 0;
+      "overlap": cleared = 1;
+      "sparse":  cleared = 2;
+      default:   cleared = -1;
+    endcase
+
     load_case(name);
     prepare_case();
     apply_case_cfg();
@@ -1066,6 +1254,8 @@
       // the stress run stays free of register traffic for its power figure
       if (name != "workload")
         probe_status(name == "small" || name == "overrun" ? 150 : 2000, probing);
+      if (cleared >= 0)
+        clear_in_stream(cleared, clear);
     join
     if (status_checks > 0)
       $display("%0d STATUS reads checked against the stream", status_checks);
@@ -1077,6 +1267,18 @@
     assert (outputs_checked == case_expect.size())
       else fail($sformatf("%0d output pixels checked, %0d expected", outputs_checked, case_expect.size()));
 
+    // decision counters against the model, but for the one cleared in the stream
+    foreach (DECISION_ADDRS[i]) begin
+      check_decision(i, {name, " after the stream"}, value);
+      if (i != cleared)
+        assert (value == case_counts[2 + i])
+          else fail($sformatf("%s reads %0d, %s.counts gives %0d", DECISION_NAMES[i], value, name, case_counts[2 + i]));
+      else
+        assert (value < case_counts[2 + i] && sent_before(i, clear.req_cycle) > 0)
+          else fail($sformatf("%s cleared in the stream reads %0d of the %0d pixels of %s.counts", DECISION_NAMES[i],
+                              value, case_counts[2 + i], name));
+    end
+
     if (name == "workload") begin
       assert (case_overruns == 0) else fail("the workload has overruns");
       if (outputs_checked > 1)
@@ -1157,11 +1359,91 @@
     push_frame(cycle + 40, 3, SPACING, last);
     wait_stream_done(3000);
     check_counters(16'hFFFF, 0, BURST_FRAMES + 1, "after a frame at full spacing that follows the burst");
+    check_decisions("after the frame burst");
     reg_write_checked(ADDR_OVERRUN_COUNT, 16'h0000);
     reg_write_checked(ADDR_FRAME_COUNT, 16'h0000);
   endtask
 
   // --------------------------------------------------------------------------
+  // Decision counter cleared in the cycle of a count
+  // --------------------------------------------------------------------------
+
+  // A flat W = 8, H = 3 frame whose pixel (0, 4) leaves in cycle sent_cycle.
+  // Pixel 22 completes its window.
+  task automatic push_flat_frame(longint sent_cycle);
+    pixel_t pixel;
+    longint first;
+    first = sent_cycle - LATENCY - 22 * SPACING;
+    for (int k = 0; k < 24; k++) begin
+      pixel = scene_pixel(k / 8, k % 8, 8, 3, 0);
+      pixel.depth = 14'd5000;
+      pixel.amp   = 12'd1000;
+      pixel.cycle = first + k * SPACING;
+      push_pixel(pixel);
+    end
+  endtask
+
+  // A pixel counted at edge e4 + offset of a clear, with e4 the edge at
+  // which the clear acts. The reg_clk edge that takes the request is kept
+  // 500 ps or more from every clk edge, so that e1 is certain.
+  task automatic clear_meets_count(int index, int offset);
+    access_t     result;
+    longint      edge_ps;
+    longint      phase_ps;
+    longint      e1;
+    longint      sent_cycle;
+    longint      taken;
+    logic [15:0] value;
+    string       what;
+    bit          early;
+
+    acquire_port();
+    edge_ps = next_reg_posedge(now_ps() + 700 * clk_period_ps);
+    phase_ps = (edge_ps - clk_first_ps) % clk_period_ps;
+    while (phase_ps < 500 || phase_ps > clk_period_ps - 500) begin
+      edge_ps += reg_period_ps;
+      phase_ps = (edge_ps - clk_first_ps) % clk_period_ps;
+    end
+    e1 = (edge_ps - clk_first_ps) / clk_period_ps + 1;
+    sent_cycle = e1 + 3 + offset;
+
+    push_flat_frame(sent_cycle);
+    owned_access(1'b1, DECISION_ADDRS[index], 16'($urandom), edge_ps - reg_period_ps / 4, result);
+    release_port();
+    taken = first_clk_edge(result, early);
+    assert (result.acked && taken == e1 && !early)
+      else fail($sformatf("clear of %s was not taken at the reg_clk edge at %0d ps", DECISION_NAMES[index], edge_ps));
+    decision_written(index, result);
+    wait_stream_done(2000);
+
+    what = $sformatf("clear of %s with e4 in cycle %0d, pixel of code %0d sent in cycle %0d", DECISION_NAMES[index],
+                     e1 + 3, index + 1, sent_cycle);
+    assert (sent_between(index, sent_cycle, sent_cycle) == 1)
+      else fail({what, ": no such pixel left"});
+    foreach (DECISION_ADDRS[i])
+      check_decision(i, what, value);
+  endtask
+
+  // Every output pixel of a flat frame leaves with one code: 1 with the pass
+  // limit at 0, 2 with both limits at 0, and 3 with MIN_SUPPORT above every
+  // weight sum.
+  task automatic clears_meet_counts();
+    for (int index = 0; index < 3; index++) begin
+      case (index)
+        0:       reg_write_checked(ADDR_DECISION, 16'h00F0);
+        1:       reg_write_checked(ADDR_DECISION, 16'h0000);
+        default: begin
+          reg_write_checked(ADDR_DECISION, 16'h00C4);
+          reg_write_checked(ADDR_MIN_SUPPORT, 16'd511);
+        end
+      endcase
+      for (int offset = 0; offset <= 2; offset++)
+        clear_meets_count(index, offset);
+    end
+    reg_write_checked(ADDR_MIN_SUPPORT, 16'd90);
+  endtask
+
+  // --------------------------------------------------------------------------
   // registers: reset values, read-back, clamps, unmapped space, counters
   // --------------------------------------------------------------------------
 
@@ -1203,6 +1485,7 @@
     longint      last;
     pixel_t      pixel;
     int          count;
+    access_t     clear;
 
     // reset values
     expect_reset_values("reset value");
@@ -1328,10 +1611,12 @@
     check_counters(0, 0, 2, "after clearing OVERRUN_COUNT");
     reg_write_checked(ADDR_FRAME_COUNT, 16'hFFFF);
     check_counters(0, 0, 0, "after clearing FRAME_COUNT");
+    check_decisions("after clearing the other counters");
 
-    // OVERRUN_COUNT saturation by a pixel in every cycle of a frame
+    // OVERRUN_COUNT saturation by a pixel in every cycle of a frame, and
+    // NO_FIT_COUNT by the windows that those pixels complete
     next = cycle + 60;
-    count = 65540;
+    count = 65560;
     for (int k = 0; k < count; k++) begin
       pixel = scene_pixel((k / 8) % 8, k % 8, 8, 1000000, 6000);
       pixel.sof = k == 0;
@@ -1342,7 +1627,7 @@
       push_pixel(pixel);
     end
     wait_cycle(next + count + 2);
-    check_counters(16'hFFFF, 0, 0, "after 65,539 overruns");
+    check_counters(16'hFFFF, 0, 0, "after 65,559 overruns");
 
     // end the frame at legal spacing
     last = cycle + 10;
@@ -1353,6 +1638,9 @@
       push_pixel(pixel);
     end
     wait_stream_done(1000);
+    assert (sent_before(2, cycle) - sent_before(2, origin_last[2] + 1) > 16'hFFFF)
+      else fail("the overrun burst sent too few pixels with code 3 to saturate NO_FIT_COUNT");
+    check_decisions("after the overrun burst");
 
     // MARKER_ERRORS saturation by stray pixels in every cycle
     next = cycle + 40;
@@ -1362,11 +1650,19 @@
       push_pixel(pixel);
     end
     wait_cycle(next + count + 2);
-    check_counters(16'hFFFF, 16'hFFFF, 1, "after 65,540 stray pixels");
+    check_counters(16'hFFFF, 16'hFFFF, 1, "after 65,560 stray pixels");
+
+    // clears of saturated counters, each leaving the others
+    clear_decision(2, 0, clear);
+    check_decisions("after clearing a saturated NO_FIT_COUNT");
+    check_counters(16'hFFFF, 16'hFFFF, 1, "after clearing NO_FIT_COUNT");
     reg_write_checked(ADDR_OVERRUN_COUNT, 16'h0001);
     reg_write_checked(ADDR_MARKER_ERRORS, 16'h0001);
     reg_write_checked(ADDR_FRAME_COUNT, 16'h0001);
     check_counters(0, 0, 0, "after clearing saturated counters");
+    check_decisions("after clearing the saturated event counters");
+
+    clears_meet_counts();
 
     support_during_stream();
     back_to_back_accesses();
@@ -1456,6 +1752,7 @@
     wait_outputs_drained(200);
     judge_outputs = 1'b0;
     scan_mode_on = 1'b1;
+    decisions_unknown();
     model.hold = 1'b1;
     model.abandon();
     reg_write_checked(ADDR_TEST_CTRL, 16'h0001);
@@ -1466,6 +1763,8 @@
     reg_write_checked(ADDR_TEST_CTRL, 16'h0000);
     scan_mode_on = 1'b0;
     scan_left_cycle = cycle;
+    reset_event_ps = now_ps();
+    decisions_reset();
     model.reset_registers();
     model.reset_state();
     expected.delete();
@@ -1558,6 +1857,8 @@
     scan_exit_timing();
     load_case("small");
     prepare_case();
+    play_case(1'b1);
+    expect_case_decisions("small case before scan mode");
 
     // parameters that scan mode must drop
     reg_write_checked(ADDR_LINE_WIDTH, 16'd9);
@@ -1638,6 +1939,8 @@
     leave_scan_mode();
     foreach (PARAMETERS[i])
       reg_expect(PARAMETERS[i], reset_value(PARAMETERS[i]), "parameter after scan mode");
+    foreach (DECISION_ADDRS[i])
+      reg_expect(DECISION_ADDRS[i], 16'h0000, "decision counter after scan mode");
     reg_read_value(ADDR_STATUS, data);
     assert (!data[3]) else fail($sformatf("STATUS %h shows scan mode after leaving it", data));
     for (int k = 0; k < 4; k++) begin
@@ -1648,6 +1951,7 @@
     end
     wait_cycles(300);
     play_case(1'b1);
+    expect_case_decisions("small case after scan mode");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1888,6 +2192,7 @@
       bist_during_stream(offset);
 
     play_case(1'b0);
+    check_decisions("after the BIST runs");
   endtask
 
   // --------------------------------------------------------------------------
@@ -2001,6 +2306,7 @@
     logic [15:0] decision_value;
     bit          write;
     int          iteration;
+    logic [15:0] counter_value;
 
     load_case("small");
     prepare_case();
@@ -2053,6 +2359,7 @@
         if (write)
           reg_expect(ADDR_DECISION, (result.ack_ps > release_ps) ? decision_value : 16'h00C4,
                      $sformatf("DECISION after rst_n at %0d ps from the request", offsets[i]));
+        check_decision(iteration % 3, $sformatf("after rst_n at %0d ps from a request", offsets[i]), counter_value);
       end
     end
     sweep_iterations = iteration;
@@ -2066,6 +2373,7 @@
     pulse_core_reset(RESET_CORE_PS);
     wait_cycles(20);
     play_case(1'b1);
+    expect_case_decisions("small case after rst_n");
     pixels_after_reset();
     abandoned_row();
   endtask
@@ -2135,6 +2443,7 @@
     bit          write;
     int          iteration;
     bit          sweeping;
+    logic [15:0] counter_value;
 
     load_case("small");
     prepare_case();
@@ -2175,6 +2484,7 @@
 
             reg_access(1'b0, ADDR_FRAME_COUNT, 16'h0000, 0, read);
             check_frame_count(read.rdata, clear, read);
+            check_decision(iteration % 3, $sformatf("after reg_rst_n at %0d ps from a request", offsets[i]), counter_value);
             reg_read_value(ADDR_SCAN_IN, data);
             if (write && result.acked) begin
               assert (data == new_value)
@@ -2197,6 +2507,7 @@
         sweeping = 1'b0;
       end
     join
+    check_decisions("after the reg_rst_n sweep");
   endtask
 
   // --------------------------------------------------------------------------
@@ -2234,18 +2545,24 @@
 
       choice = $urandom_range(0, 9);
       write = choice < 5;
-      case ($urandom_range(0, 4))
+      case ($urandom_range(0, 5))
         0:       addr = ADDR_SCAN_IN;
         1:       addr = ADDR_THR_SCALE;
         2:       addr = ADDR_DECISION;
         3:       addr = ADDR_ID;
+        4:       addr = DECISION_ADDRS[$urandom_range(0, 2)];
         default: addr = 8'h40 + 8'($urandom_range(0, 63));
       endcase
       data = 16'($urandom);
       if (addr == ADDR_DECISION)
         data &= 16'h00FF;
       reg_access(write, addr, data, 0, result);
-      if (result.acked && rst_n && result.ack_ps > core_release_ps) begin
+      if (addr >= ADDR_REPLACED_COUNT && addr <= ADDR_NO_FIT_COUNT) begin
+        if (write)
+          decision_written(int'(addr - ADDR_REPLACED_COUNT), result);
+        else
+          judge_decision(int'(addr - ADDR_REPLACED_COUNT), result, "between resets");
+      end else if (result.acked && rst_n && result.ack_ps > core_release_ps) begin
         if (write && register_image.exists(addr))
           register_image[addr] = data;
         if (!write) begin
@@ -2312,9 +2629,11 @@
     wait (!port_busy);
     wait_cycles(300);
     wait_outputs_drained(400);
+    check_decisions("after the last of both resets");
     pulse_core_reset(RESET_CORE_PS);
     wait_cycles(20);
     play_case(1'b1);
+    expect_case_decisions("small case after both resets");
   endtask
 
   // --------------------------------------------------------------------------
@@ -2625,6 +2944,8 @@
     if (sweep_iterations > 0)
       $display("%0d reset iterations, %0d core resets with output pixels in flight", sweep_iterations,
                resets_in_traffic);
+    $display("%0d decision counter reads checked against the pixels sent", decision_reads);
+    $display("run %s ends at %0.1f us", test_name, $realtime / 1000.0);
     if (outputs_checked > 0) begin
       assert (latency_min == latency_max && timing_errors == 0)
         else fail($sformatf("latency from the completing event ranged from %0d to %0d cycles", latency_min, latency_max));
diff -u a/tb/fpf_tb_pkg.sv b/tb/fpf_tb_pkg.sv
--- a/tb/fpf_tb_pkg.sv
+++ b/tb/fpf_tb_pkg.sv
@@ -29,6 +29,9 @@
   localparam logic [7:0] ADDR_OVERRUN_COUNT  = 8'h0A;
   localparam logic [7:0] ADDR_MARKER_ERRORS  = 8'h0B;
   localparam logic [7:0] ADDR_FRAME_COUNT    = 8'h0C;
+  localparam logic [7:0] ADDR_REPLACED_COUNT = 8'h0D;
+  localparam logic [7:0] ADDR_OUTLIER_COUNT  = 8'h0E;
+  localparam logic [7:0] ADDR_NO_FIT_COUNT   = 8'h0F;
   localparam logic [7:0] ADDR_BIST_CTRL      = 8'h10;
   localparam logic [7:0] ADDR_BIST_STATUS    = 8'h11;
   localparam logic [7:0] ADDR_BIST_FAIL      = 8'h12;
@@ -40,7 +43,7 @@
   localparam int ID_VALUE = 16'h4650;
 
   function automatic bit is_mapped(logic [7:0] addr);
-    return addr <= 8'h0C || (addr >= 8'h10 && addr <= 8'h13) || (addr >= 8'h20 && addr <= 8'h22);
+    return addr <= 8'h0F || (addr >= 8'h10 && addr <= 8'h13) || (addr >= 8'h20 && addr <= 8'h22);
   endfunction
 
   function automatic logic [15:0] reset_value(logic [7:0] addr);
