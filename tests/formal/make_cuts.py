# ----------------------------------------------------------------------------
# make_cuts.py  Probe copies with weight and product cut to ports
# ----------------------------------------------------------------------------

import sys

product = "    assign product[j] = $signed({1'b0, weight_q[j]}) * depth_q[j];"
weight = """    always_comb begin
      weight = '0;
      for (int q = 0; q < 8; q++) begin
        weight = weight | ({4{interval[q]}} & cfg_weights[4 * q +: 4]);
      end
    end"""
ports_end = "  output logic [65:0]  probe_row\n);"
ports = """  output logic [65:0]  probe_row,
  input  logic [94:0]  cut_product,
  input  logic [19:0]  cut_weight
);"""

for suffix in sys.argv[1:]:
    name = "fpf_engine%s_probe" % suffix
    source = open(name + ".sv").read()
    assert source.count(product) == 1 and source.count(weight) == 1 and source.count(ports_end) == 1
    source = source.replace(product, "    assign product[j] = cut_product[19 * j +: 19];")
    source = source.replace(weight, "    assign weight = cut_weight[4 * j +: 4];")
    source = source.replace(ports_end, ports)
    source = source.replace("module %s (" % name, "module fpf_engine%s_cut (" % suffix)
    open("fpf_engine%s_cut.sv" % suffix, "w").write(source)
