# ----------------------------------------------------------------------------
# make_engine_enable.py  Fit engine copy for one step per clock edge
# ----------------------------------------------------------------------------

# fpf_engine_enable.sv loads its window register with the gate's enable
# instead of through the gate, since the proofs take one step per clk edge.
# The latch of the gate passes an enable that is stable at the rising edge,
# which gives the same loads. Its products of weight and depth come from the
# port cut_product, because the proofs that use it do not read the moments.
source = open("fpf_engine.sv").read()


def replace(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


source = replace(source, "  always_ff @(posedge window_clk or negedge rst_n) begin",
                 "  always_ff @(posedge clk or negedge rst_n) begin")
source = replace(source, "    end else begin\n      window_q  <= win_points;",
                 "    end else if (win_load || scan_mode) begin\n      window_q  <= win_points;")
source = replace(source, "    assign product[j] = $signed({1'b0, weight_q[j]}) * depth_q[j];",
                 "    assign product[j] = cut_product[19 * j +: 19];")
source = replace(source, "  output logic [3:0]   res_markers\n);",
                 "  output logic [3:0]   res_markers,\n  input  logic [94:0]  cut_product\n);")
open("fpf_engine_enable.sv", "w").write(replace(source, "module fpf_engine (", "module fpf_engine_enable ("))
