# ----------------------------------------------------------------------------
# make_engine_m111.py  Fit engine copies that take the result center early
# ----------------------------------------------------------------------------

# fpf_engine_m111.sv copies the center, threshold and markers in every cycle
# of pass 2, the mutant. fpf_engine_m111x.sv also does so in pass 1, which the
# proof's check must catch.
source = open("fpf_engine.sv").read()
enable = "    end else if (request_issue && sweep_pass_q == 2'd2) begin\n      res_center_depth_q"
assert source.count(enable) == 1
copies = {
    "m111": "    end else if (sweep_pass_q == 2'd2) begin\n      res_center_depth_q",
    "m111x": "    end else if (sweep_pass_q != 2'd0) begin\n      res_center_depth_q",
}
for suffix, text in copies.items():
    copy = source.replace(enable, text).replace("module fpf_engine (", "module fpf_engine_%s (" % suffix)
    open("fpf_engine_%s.sv" % suffix, "w").write(copy)
