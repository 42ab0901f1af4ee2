Change 1.1: REPLACED_COUNT, OUTLIER_COUNT and NO_FIT_COUNT at 0x0D to 0x0F of the
register file, counted from the output registers by one shared saturating incrementer.

diff -ruN a/rtl/fpf.sv b/rtl/fpf.sv
--- a/rtl/fpf.sv	2026-12-24 06:45:56.818262271 +0000
+++ b/rtl/fpf.sv	2026-12-24 06:46:06.242586395 +0000
@@ -160,6 +160,8 @@
     .overrun_pulse      (overrun_pulse),
     .marker_error_pulse (marker_error_pulse),
     .frame_done_pulse   (frame_done_pulse),
+    .sent_valid         (pix_out_valid),
+    .sent_code          (pix_out_code),
     .bist_busy          (bist_busy),
     .bist_done          (bist_done),
     .bist_fail          (bist_fail),
diff -ruN a/rtl/fpf_regs.sv b/rtl/fpf_regs.sv
--- a/rtl/fpf_regs.sv	2026-12-24 06:45:56.818134361 +0000
+++ b/rtl/fpf_regs.sv	2026-12-24 06:46:12.642319301 +0000
@@ -34,6 +34,8 @@
   input  logic        overrun_pulse,
   input  logic        marker_error_pulse,
   input  logic        frame_done_pulse,
+  input  logic        sent_valid,
+  input  logic [1:0]  sent_code,
   input  logic        bist_busy,
   input  logic        bist_done,
   input  logic        bist_fail,
@@ -61,6 +63,9 @@
   localparam logic [7:0]  ADDR_OVERRUN_COUNT  = 8'h0A;
   localparam logic [7:0]  ADDR_MARKER_ERRORS  = 8'h0B;
   localparam logic [7:0]  ADDR_FRAME_COUNT    = 8'h0C;
+  localparam logic [7:0]  ADDR_REPLACED_COUNT = 8'h0D;
+  localparam logic [7:0]  ADDR_OUTLIER_COUNT  = 8'h0E;
+  localparam logic [7:0]  ADDR_NO_FIT_COUNT   = 8'h0F;
   localparam logic [7:0]  ADDR_BIST_CTRL      = 8'h10;
   localparam logic [7:0]  ADDR_BIST_STATUS    = 8'h11;
   localparam logic [7:0]  ADDR_BIST_FAIL      = 8'h12;
@@ -167,6 +172,9 @@
   logic clear_overrun;
   logic clear_marker_errors;
   logic clear_frame_count;
+  logic clear_replaced;
+  logic clear_outlier;
+  logic clear_no_fit;
 
   assign write_parameter     = write_strobe_q & ~scan_mode;
   assign write_line_width    = write_parameter & (req_addr == ADDR_LINE_WIDTH);
@@ -181,6 +189,9 @@
   assign clear_overrun       = write_strobe_q & (req_addr == ADDR_OVERRUN_COUNT);
   assign clear_marker_errors = write_strobe_q & (req_addr == ADDR_MARKER_ERRORS);
   assign clear_frame_count   = write_strobe_q & (req_addr == ADDR_FRAME_COUNT);
+  assign clear_replaced      = write_strobe_q & (req_addr == ADDR_REPLACED_COUNT);
+  assign clear_outlier       = write_strobe_q & (req_addr == ADDR_OUTLIER_COUNT);
+  assign clear_no_fit        = write_strobe_q & (req_addr == ADDR_NO_FIT_COUNT);
 
   assign bist_start      = write_bist_ctrl & req_wdata[0];
   assign bist_slot_mask  = req_wdata[7:4];
@@ -304,6 +315,58 @@
   end
 
   // --------------------------------------------------------------------------
+  // Decision counters
+  // --------------------------------------------------------------------------
+
+  // One pixel with one code leaves per cycle, so the three counters share
+  // one saturating incrementer, which a burst of any one code exercises.
+  logic [15:0] replaced_count_q;
+  logic [15:0] outlier_count_q;
+  logic [15:0] no_fit_count_q;
+  logic [15:0] decision_count;
+  logic [15:0] decision_count_next;
+
+  always_comb begin
+    case (sent_code)
+      2'd1:    decision_count = replaced_count_q;
+      2'd2:    decision_count = outlier_count_q;
+      default: decision_count = no_fit_count_q;
+    endcase
+  end
+
+  assign decision_count_next = (decision_count == 16'hFFFF) ? 16'hFFFF : decision_count + 16'd1;
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      replaced_count_q <= 16'd0;
+    end else if (clear_replaced) begin
+      replaced_count_q <= 16'd0;
+    end else if (sent_valid && sent_code == 2'd1) begin
+      replaced_count_q <= decision_count_next;
+    end
+  end
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      outlier_count_q <= 16'd0;
+    end else if (clear_outlier) begin
+      outlier_count_q <= 16'd0;
+    end else if (sent_valid && sent_code == 2'd2) begin
+      outlier_count_q <= decision_count_next;
+    end
+  end
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      no_fit_count_q <= 16'd0;
+    end else if (clear_no_fit) begin
+      no_fit_count_q <= 16'd0;
+    end else if (sent_valid && sent_code == 2'd3) begin
+      no_fit_count_q <= decision_count_next;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Read multiplexer
   // --------------------------------------------------------------------------
 
@@ -322,6 +385,9 @@
       ADDR_OVERRUN_COUNT:  read_data = overrun_count_q;
       ADDR_MARKER_ERRORS:  read_data = marker_errors_q;
       ADDR_FRAME_COUNT:    read_data = frame_count_q;
+      ADDR_REPLACED_COUNT: read_data = replaced_count_q;
+      ADDR_OUTLIER_COUNT:  read_data = outlier_count_q;
+      ADDR_NO_FIT_COUNT:   read_data = no_fit_count_q;
       ADDR_BIST_CTRL:      read_data = {8'd0, bist_mask_q, 4'd0};
       ADDR_BIST_STATUS:    read_data = {13'd0, bist_fail, bist_done, bist_busy};
       ADDR_BIST_FAIL:      read_data = bist_fail_mask;
