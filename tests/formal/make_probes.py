# ----------------------------------------------------------------------------
# make_probes.py  Fit engine copies with probe ports
# ----------------------------------------------------------------------------

import sys
# Writes copies of the fit engine with its registers on probe ports: the
# original and mutants 101 and 104, for the equivalence proof
source = open(sys.argv[1]).read()

original = """    end else if (rsp_valid) begin
      plane_a_q <= rsp_plane[59:40];
      plane_b_q <= rsp_plane[39:20];
      plane_c_q <= rsp_plane[19:0];
    end"""
mutations = {
    "": original,
    "_m101": """    end else begin
      if (rsp_valid) plane_a_q <= rsp_plane[59:40];
      if (!rsp_valid) plane_b_q <= rsp_plane[39:20];
      if (rsp_valid) plane_c_q <= rsp_plane[19:0];
    end""",
    "_m104": """    end else begin
      if (rsp_valid) plane_a_q <= rsp_plane[59:40];
      if (rsp_valid) plane_b_q <= rsp_plane[39:20];
      plane_c_q <= rsp_plane[19:0];
    end""",
}

ports_end = "  output logic [3:0]   res_markers\n);"
probes = """  output logic [3:0]   res_markers,
  output logic [1079:0] probe_fixed,
  output logic [13:0]  probe_valids,
  output logic [19:0]  probe_b,
  output logic [19:0]  probe_c,
  output logic [114:0] probe_residual,
  output logic [19:0]  probe_weight,
  output logic [65:0]  probe_row
);"""

assigns = """
  assign probe_fixed = {window_q, markers_q, sweep_pass_q, select_row_q, product_row_q,
                        accumulate_row_q, plane_a_q, row_offset_q,
                        depth_q[0], depth_q[1], depth_q[2], depth_q[3], depth_q[4],
                        sum_w_q, sum_x_q, sum_y_q, sum_xx_q, sum_xy_q, sum_yy_q, sum_z_q, sum_xz_q,
                        sum_yz_q, req_valid_q, final_pending_q, singular_q, res_valid_q, res_fit_ok_q,
                        res_center_depth_q, res_center_valid_q, res_center_threshold_q, res_markers_q};
  assign probe_valids = {offset_valid_q, residual_valid_q, residual_row_q, select_valid_q, select_plain_q,
                         product_valid_q, accumulate_valid_q, 5'd0};
  assign probe_b = plane_b_q;
  assign probe_c = plane_c_q;
  assign probe_residual = {residual_q[0], residual_q[1], residual_q[2], residual_q[3], residual_q[4]};
  assign probe_weight = {weight_q[0], weight_q[1], weight_q[2], weight_q[3], weight_q[4]};
  assign probe_row = {row_w_q, row_wx_q, row_wxx_q, row_wz_q, row_wxz_q};

endmodule"""

assert source.count(original) == 1 and source.count(ports_end) == 1
body, tail = source.rsplit("endmodule", 1)
for suffix, text in mutations.items():
    copy = body.replace(original, text).replace(ports_end, probes)
    copy = copy.replace("module fpf_engine (", "module fpf_engine%s_probe (" % suffix)
    open("fpf_engine%s_probe.sv" % suffix, "w").write(copy + assigns.lstrip("\n") + tail)
