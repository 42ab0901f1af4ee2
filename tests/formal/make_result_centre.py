# ----------------------------------------------------------------------------
# make_result_centre.py  Fit engine copies with a changed centre load
# ----------------------------------------------------------------------------

# The proof takes one step per clk edge, so each copy loads its window
# register with the gate's enable instead of through the gate. The latch of
# the gate passes an enable that is stable at the rising edge, which gives
# the same loads. fpf_engine_enable.sv is the original, fpf_engine_centre.sv
# loads the result centre and markers in every cycle of pass 2, the mutant,
# and fpf_engine_centre_always.sv loads them in every cycle, which the
# proof's check must catch.
source = open("fpf_engine.sv").read()


def replace(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


source = replace(source, "  always_ff @(posedge window_clk or negedge rst_n) begin",
                 "  always_ff @(posedge clk or negedge rst_n) begin")
source = replace(source, "    end else begin\n      window_q  <= win_points;",
                 "    end else if (win_load || scan_mode) begin\n      window_q  <= win_points;")

load = "    end else if (request_issue && sweep_pass_q == 2'd2) begin\n      res_center_depth_q     <= center_depth;"
copies = {
    "enable": source,
    "centre": replace(source, load, "    end else if (sweep_pass_q == 2'd2) begin\n      res_center_depth_q     <= center_depth;"),
    "centre_always": replace(source, load, "    end else if (1'b1) begin\n      res_center_depth_q     <= center_depth;"),
}
for suffix, text in copies.items():
    open("fpf_engine_%s.sv" % suffix, "w").write(replace(text, "module fpf_engine (", "module fpf_engine_%s (" % suffix))
