# ----------------------------------------------------------------------------
# make_engine_row.py  Fit engine copies with a changed residual sweep
# ----------------------------------------------------------------------------

# fpf_engine_row.sv sets bit 1 of the residual row where it holds at the
# last row, which leaves it at 6 after a sweep, mutant 3 c 92 of the fpf16
# draws. fpf_engine_row_step.sv sets that bit at every step of the sweep
# instead, which the proof's check must catch. fpf_engine_offset.sv steps
# the row offset in every cycle, mutant 4 c 100. fpf_engine_offset_late.sv
# reloads it one cycle late, which the proof's check must catch.
source = open("fpf_engine.sv").read()


def replace(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


step = "    end else if (residual_valid_q) begin\n      row_offset_q <= row_offset_q + 23'(plane_c_q);"
load = "    end else if (offset_valid_q) begin\n      row_offset_q <="
hold = """        if (residual_row_q == LAST_ROW) begin
          residual_valid_q <= 1'b0;
        end else begin
          residual_row_q <= residual_row_q + 3'd1;
        end"""
copies = {
    "row": replace(source, hold, hold.replace("residual_valid_q <= 1'b0;\n", "residual_valid_q <= 1'b0;\n          residual_row_q[1] <= 1'b1;\n")),
    "row_step": replace(source, hold, hold.replace("residual_row_q <= residual_row_q + 3'd1;", "residual_row_q <= (residual_row_q + 3'd1) | 3'd2;")),
    "offset": replace(source, step, "    end else if (1'b1) begin\n      row_offset_q <= row_offset_q + 23'(plane_c_q);"),
    "offset_late": replace(source, "  logic signed [22:0] row_offset_q;\n",
                           "  logic signed [22:0] row_offset_q;\n  logic               offset_late_q;\n\n"
                           "  always_ff @(posedge clk) begin\n    offset_late_q <= offset_valid_q;\n  end\n").replace(
                           load, "    end else if (offset_late_q) begin\n      row_offset_q <="),
}
for suffix, text in copies.items():
    open("fpf_engine_%s.sv" % suffix, "w").write(replace(text, "module fpf_engine (", "module fpf_engine_%s (" % suffix))
