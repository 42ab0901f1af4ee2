// ----------------------------------------------------------------------------
// fpf.sv  Flying-pixel and multipath outlier filter
// ----------------------------------------------------------------------------

module fpf #(
  parameter int NUM_ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        pix_in_valid,
  input  logic [13:0] pix_in_depth,
  input  logic [11:0] pix_in_amp,
  input  logic        pix_in_sof,
  input  logic        pix_in_sol,
  input  logic        pix_in_eol,
  input  logic        pix_in_eof,

  output logic        pix_out_valid,
  output logic [13:0] pix_out_depth,
  output logic [1:0]  pix_out_code,
  output logic        pix_out_sof,
  output logic        pix_out_sol,
  output logic        pix_out_eol,
  output logic        pix_out_eof,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_core;
  logic root_gate_enable;
  logic scan_mode;
  logic scan_exit_reset;
  logic core_reset_request_n;
  logic core_rst_n;
  logic access_rst_n;

  fpf_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_gate_enable),
    .test_enable (1'b0),
    .gclk        (clk_core)
  );

  assign core_reset_request_n = rst_n & ~scan_exit_reset;

  fpf_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n     (core_reset_request_n),
    .bypass    (scan_mode),
    .rst_n_out (core_rst_n)
  );

  fpf_reset_sync u_reset_sync_access (
    .clk       (clk),
    .rst_n     (rst_n),
    .bypass    (1'b0),
    .rst_n_out (access_rst_n)
  );

  // --------------------------------------------------------------------------
  // Register port and register file
  // --------------------------------------------------------------------------

  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_toggle;
  logic [15:0] rdata_hold;

  logic [10:0] cfg_line_width;
  logic [15:0] cfg_thr_scale;
  logic [11:0] cfg_amp_min;
  logic [31:0] cfg_weights;
  logic [8:0]  cfg_min_support;
  logic [15:0] cfg_det_floor;
  logic [3:0]  cfg_pass_limit;
  logic [3:0]  cfg_replace_limit;

  logic        bist_start;
  logic [3:0]  bist_slot_mask;
  logic        test_ctrl_write;
  logic [1:0]  test_ctrl_data;
  logic        scan_in_write;
  logic [15:0] scan_in_data;

  logic        frame_active;
  logic        flush_active;
  logic        input_blocked;
  logic        overrun_pulse;
  logic        marker_error_pulse;
  logic        frame_done_pulse;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;
  logic [15:0] bist_fail_mask;
  logic [15:0] bist_fail_address;
  logic [15:0] scan_in_word;
  logic [15:0] scan_out_word;

  fpf_regport u_regport (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .rst_n      (rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .rdata_hold (rdata_hold)
  );

  fpf_regs u_regs (
    .clk                (clk),
    .clk_core           (clk_core),
    .access_rst_n       (access_rst_n),
    .core_rst_n         (core_rst_n),
    .reg_rst_n          (reg_rst_n),
    .req_toggle         (req_toggle),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .ack_toggle         (ack_toggle),
    .rdata_hold         (rdata_hold),
    .cfg_line_width     (cfg_line_width),
    .cfg_thr_scale      (cfg_thr_scale),
    .cfg_amp_min        (cfg_amp_min),
    .cfg_weights        (cfg_weights),
    .cfg_min_support    (cfg_min_support),
    .cfg_det_floor      (cfg_det_floor),
    .cfg_pass_limit     (cfg_pass_limit),
    .cfg_replace_limit  (cfg_replace_limit),
    .bist_start         (bist_start),
    .bist_slot_mask     (bist_slot_mask),
    .test_ctrl_write    (test_ctrl_write),
    .test_ctrl_data     (test_ctrl_data),
    .scan_in_write      (scan_in_write),
    .scan_in_data       (scan_in_data),
    .frame_active       (frame_active),
    .flush_active       (flush_active),
    .input_blocked      (input_blocked),
    .overrun_pulse      (overrun_pulse),
    .marker_error_pulse (marker_error_pulse),
    .frame_done_pulse   (frame_done_pulse),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_mask     (bist_fail_mask),
    .bist_fail_address  (bist_fail_address),
    .scan_mode          (scan_mode),
    .scan_in_word       (scan_in_word),
    .scan_out_word      (scan_out_word)
  );

  // --------------------------------------------------------------------------
  // Test controller and memory BIST
  // --------------------------------------------------------------------------

  logic [15:0]       bist_en;
  logic [15:0]       bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [8:0]        bist_addr;
  logic [15:0]       bist_din;
  logic              sram_hold;
  logic              bist_input_hold;
  logic              input_hold;
  logic [15:0][15:0] sram_capture;

  fpf_test u_test (
    .clk              (clk),
    .rst_n            (access_rst_n),
    .test_ctrl_write  (test_ctrl_write),
    .test_ctrl_data   (test_ctrl_data),
    .scan_in_write    (scan_in_write),
    .scan_in_data     (scan_in_data),
    .scan_mode        (scan_mode),
    .scan_enable      (),
    .root_gate_enable (root_gate_enable),
    .chain_head       (),
    .scan_in_word     (scan_in_word),
    .scan_out_word    (scan_out_word),
    .scan_exit_reset  (scan_exit_reset)
  );

  fpf_bist u_bist (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .bist_start        (bist_start),
    .bist_slot_mask    (bist_slot_mask),
    .scan_mode         (scan_mode),
    .sram_capture      (sram_capture),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .sram_hold         (sram_hold),
    .input_hold        (bist_input_hold),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_mask    (bist_fail_mask),
    .bist_fail_address (bist_fail_address)
  );

  assign input_hold = bist_input_hold | scan_mode;

  // --------------------------------------------------------------------------
  // Front end
  // --------------------------------------------------------------------------

  logic        read_valid;
  logic        read_parity;
  logic [8:0]  read_address;
  logic        write_valid;
  logic [1:0]  write_slot;
  logic        write_parity;
  logic [8:0]  write_address;
  logic [15:0] event_depth_word;
  logic [15:0] event_threshold;
  logic        column_valid;
  logic [1:0]  column_op;
  logic        column_parity;
  logic [2:0]  column_seq;
  logic [4:0]  column_rows;
  logic        handoff_valid;
  logic        handoff_move;
  logic        handoff_nofit;
  logic [3:0]  handoff_markers;

  fpf_input #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_input (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .pix_in_valid       (pix_in_valid),
    .pix_in_depth       (pix_in_depth),
    .pix_in_amp         (pix_in_amp),
    .pix_in_sof         (pix_in_sof),
    .pix_in_sol         (pix_in_sol),
    .pix_in_eol         (pix_in_eol),
    .pix_in_eof         (pix_in_eof),
    .cfg_line_width     (cfg_line_width),
    .cfg_thr_scale      (cfg_thr_scale),
    .cfg_amp_min        (cfg_amp_min),
    .input_hold         (input_hold),
    .frame_active       (frame_active),
    .flush_active       (flush_active),
    .input_blocked      (input_blocked),
    .overrun_pulse      (overrun_pulse),
    .marker_error_pulse (marker_error_pulse),
    .frame_done_pulse   (frame_done_pulse),
    .read_valid         (read_valid),
    .read_parity        (read_parity),
    .read_address       (read_address),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .write_parity       (write_parity),
    .write_address      (write_address),
    .event_depth_word   (event_depth_word),
    .event_threshold    (event_threshold),
    .column_valid       (column_valid),
    .column_op          (column_op),
    .column_parity      (column_parity),
    .column_seq         (column_seq),
    .column_rows        (column_rows),
    .handoff_valid      (handoff_valid),
    .handoff_move       (handoff_move),
    .handoff_nofit      (handoff_nofit),
    .handoff_markers    (handoff_markers)
  );

  fpf_linebuf u_linebuf (
    .clk              (clk_core),
    .sram_clk         (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .sram_hold        (sram_hold),
    .read_valid       (read_valid),
    .read_parity      (read_parity),
    .read_address     (read_address),
    .write_valid      (write_valid),
    .write_slot       (write_slot),
    .write_parity     (write_parity),
    .write_address    (write_address),
    .write_depth_word (event_depth_word),
    .write_threshold  (event_threshold),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .sram_capture     (sram_capture)
  );

  logic [NUM_ENGINES-1:0] win_valid;
  logic [774:0]           win_points;
  logic [3:0]             win_markers;
  logic                   nofit_valid;
  logic [3:0]             nofit_markers;

  fpf_window #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_window (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .column_valid     (column_valid),
    .column_op        (column_op),
    .column_parity    (column_parity),
    .column_seq       (column_seq),
    .column_rows      (column_rows),
    .event_depth_word (event_depth_word),
    .event_threshold  (event_threshold),
    .handoff_valid    (handoff_valid),
    .handoff_move     (handoff_move),
    .handoff_nofit    (handoff_nofit),
    .handoff_markers  (handoff_markers),
    .sram_capture     (sram_capture),
    .win_valid        (win_valid),
    .win_points       (win_points),
    .win_markers      (win_markers),
    .nofit_valid      (nofit_valid),
    .nofit_markers    (nofit_markers)
  );

  // --------------------------------------------------------------------------
  // Fit engines and solver
  // --------------------------------------------------------------------------

  logic [NUM_ENGINES-1:0]         req_valid;
  logic [NUM_ENGINES-1:0][1:0]    req_pass;
  logic [NUM_ENGINES-1:0][131:0]  req_moments;
  logic [NUM_ENGINES-1:0]         rsp_valid;
  logic [NUM_ENGINES-1:0][60:0]   rsp_plane;
  logic [NUM_ENGINES-1:0]         res_valid;
  logic [NUM_ENGINES-1:0]         res_fit_ok;
  logic [NUM_ENGINES-1:0][19:0]   res_plane_a;
  logic [NUM_ENGINES-1:0][13:0]   res_center_depth;
  logic [NUM_ENGINES-1:0]         res_center_valid;
  logic [NUM_ENGINES-1:0][15:0]   res_center_threshold;
  logic [NUM_ENGINES-1:0][3:0]    res_markers;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : gen_engine
    fpf_engine u_engine (
      .clk                  (clk_core),
      .rst_n                (core_rst_n),
      .scan_mode            (scan_mode),
      .cfg_weights          (cfg_weights),
      .win_load             (win_valid[engine]),
      .win_points           (win_points),
      .win_markers          (win_markers),
      .req_valid            (req_valid[engine]),
      .req_pass             (req_pass[engine]),
      .req_moments          (req_moments[engine]),
      .rsp_valid            (rsp_valid[engine]),
      .rsp_plane            (rsp_plane[engine]),
      .res_valid            (res_valid[engine]),
      .res_fit_ok           (res_fit_ok[engine]),
      .res_plane_a          (res_plane_a[engine]),
      .res_center_depth     (res_center_depth[engine]),
      .res_center_valid     (res_center_valid[engine]),
      .res_center_threshold (res_center_threshold[engine]),
      .res_markers          (res_markers[engine])
    );
  end

  fpf_solver #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_solver (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cfg_min_support (cfg_min_support),
    .cfg_det_floor   (cfg_det_floor),
    .req_valid       (req_valid),
    .req_pass        (req_pass),
    .req_moments     (req_moments),
    .rsp_valid       (rsp_valid),
    .rsp_plane       (rsp_plane)
  );

  // --------------------------------------------------------------------------
  // Output unit
  // --------------------------------------------------------------------------

  fpf_output #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_output (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .res_valid            (res_valid),
    .res_fit_ok           (res_fit_ok),
    .res_plane_a          (res_plane_a),
    .res_center_depth     (res_center_depth),
    .res_center_valid     (res_center_valid),
    .res_center_threshold (res_center_threshold),
    .res_markers          (res_markers),
    .nofit_valid          (nofit_valid),
    .nofit_markers        (nofit_markers),
    .cfg_pass_limit       (cfg_pass_limit),
    .cfg_replace_limit    (cfg_replace_limit),
    .pix_out_valid        (pix_out_valid),
    .pix_out_depth        (pix_out_depth),
    .pix_out_code         (pix_out_code),
    .pix_out_sof          (pix_out_sof),
    .pix_out_sol          (pix_out_sol),
    .pix_out_eol          (pix_out_eol),
    .pix_out_eof          (pix_out_eof)
  );

endmodule
