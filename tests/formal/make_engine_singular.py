# ----------------------------------------------------------------------------
# make_engine_singular.py  Fit engine copies with a changed singular flag
# ----------------------------------------------------------------------------

# fpf_engine_singular.sv inverts the next value of singular_q in every cycle,
# the mutant. fpf_engine_singular_response.sv inverts it only in cycles with
# rsp_valid, which the proof's check must catch.
source = open("fpf_engine.sv").read()

update = """      if (rsp_valid) begin
        if (final_pending_q) begin
          res_fit_ok_q <= !singular_q && !rsp_plane[60];
        end else if (sweep_pass_q == 2'd0) begin
          singular_q <= rsp_plane[60];
        end else begin
          singular_q <= singular_q || rsp_plane[60];
        end
      end
"""
assert source.count(update) == 1

copies = {
    "singular": """      if (rsp_valid && final_pending_q) begin
        res_fit_ok_q <= !singular_q && !rsp_plane[60];
      end
      if (rsp_valid && !final_pending_q) begin
        singular_q <= !(sweep_pass_q == 2'd0 ? rsp_plane[60] : singular_q || rsp_plane[60]);
      end else begin
        singular_q <= !singular_q;
      end
""",
    "singular_response": """      if (rsp_valid && final_pending_q) begin
        res_fit_ok_q <= !singular_q && !rsp_plane[60];
      end
      if (rsp_valid && !final_pending_q) begin
        singular_q <= !(sweep_pass_q == 2'd0 ? rsp_plane[60] : singular_q || rsp_plane[60]);
      end else if (rsp_valid) begin
        singular_q <= !singular_q;
      end
""",
}

for suffix, text in copies.items():
    copy = source.replace(update, text)
    copy = copy.replace("module fpf_engine (", "module fpf_engine_%s (" % suffix)
    open("fpf_engine_%s.sv" % suffix, "w").write(copy)
