# ----------------------------------------------------------------------------
# make_solver_m100.py  Solver copies with the core cut and its inputs on ports
# ----------------------------------------------------------------------------

# fpf_solver_probe.sv is the solver as written. fpf_solver_m100_probe.sv never
# loads engine 0's entry pass and fpf_solver_m104_probe.sv loads it only
# without a request, the mutants, while fpf_solver_m100x_probe.sv never loads
# engine 0's entry moments, which the proof's check must catch.
# fpf_solver_m7_probe.sv ranks engine 0's new requests as of an odd pass, for
# the return proof below.
source = open("fpf_solver.sv").read()

core = source[source.index("  fpf_solver_core #("):source.index("  // --------------------------------------------------------------------------\n  // Return registers")]
ports_end = "  output logic [NUM_ENGINES-1:0][60:0]  rsp_plane\n);"
load = """        if (req_valid[e]) begin
          entry_pass[e]    <= req_pass[e];
          entry_moments[e] <= req_moments[e];
        end
"""
assert source.count(ports_end) == 1 and source.count(load) == 1

probe = source.replace(core, """  assign result_valid  = 1'b0;
  assign result_engine = 2'd0;
  assign result_plane  = '0;

""")
probe = probe.replace(ports_end, """  output logic [NUM_ENGINES-1:0][60:0]  rsp_plane,
  output logic                          probe_valid,
  output logic [1:0]                    probe_engine,
  output logic [131:0]                  probe_moments
);
""")
probe = probe.replace("""  assign result_valid  = 1'b0;
""", """  assign probe_valid   = core_valid;
  assign probe_engine  = core_engine;
  assign probe_moments = core_moments;
  assign result_valid  = 1'b0;
""")

copies = {
    "": load,
    "_m100": load.replace("        if (req_valid[e]) begin\n          entry_pass[e]",
                          "        if (req_valid[e] && e != 0) begin\n          entry_pass[e]    <= req_pass[e];\n        end\n        if (req_valid[e]) begin\n          entry_pass[e]").replace(
                          "          entry_pass[e]    <= req_pass[e];\n          entry_moments", "          entry_moments", 1),
    "_m100x": load.replace("        if (req_valid[e]) begin\n          entry_pass[e]    <= req_pass[e];\n          entry_moments[e] <= req_moments[e];\n        end\n",
                           "        if (req_valid[e]) begin\n          entry_pass[e]    <= req_pass[e];\n        end\n        if (req_valid[e] && e != 0) begin\n          entry_moments[e] <= req_moments[e];\n        end\n"),
}
copies["_m104"] = load.replace("        if (req_valid[e]) begin\n          entry_pass[e]    <= req_pass[e];\n",
                                "        if (e == 0 ? !req_valid[e] : req_valid[e]) begin\n          entry_pass[e]    <= req_pass[e];\n        end\n        if (req_valid[e]) begin\n")
for suffix, changed in copies.items():
    copy = probe.replace(load, changed).replace("module fpf_solver #(", "module fpf_solver%s_probe #(" % suffix)
    open("fpf_solver%s_probe.sv" % suffix, "w").write(copy)

# Rank of engine 0 with bit 0 of a new request's pass read as 1
rank = "    assign rank_next[e]    = {waiting_next[e], req_valid[e] ? req_pass[e] : entry_pass[e]};\n"
assert probe.count(rank) == 1
copy = probe.replace(rank, "    assign rank_next[e]    = {waiting_next[e], req_valid[e] ? (req_pass[e] | 2'(e == 0)) : entry_pass[e]};\n")
open("fpf_solver_m7_probe.sv", "w").write(copy.replace("module fpf_solver #(", "module fpf_solver_m7_probe #("))

# Copies whose core is a six-cycle delay of its request, with the whole
# request as the result, for the proof that each engine gets back its own
# request's result even where the order of service changes
delay = """  logic [5:0]             delay_valid;
  logic [5:0][1:0]        delay_engine;
  logic [5:0][131:0]      delay_moments;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid   <= '0;
      delay_engine  <= '0;
      delay_moments <= '0;
    end else begin
      delay_valid   <= {delay_valid[4:0], core_valid};
      delay_engine  <= {delay_engine[4:0], core_engine};
      delay_moments <= {delay_moments[4:0], core_moments};
    end
  end

  assign result_valid  = delay_valid[5];
  assign result_engine = delay_engine[5];
  assign result_plane  = delay_moments[5];

"""
for suffix in ("", "_m7", "_m100x"):
    copy = open("fpf_solver%s_probe.sv" % suffix).read()
    start = copy.index("  assign result_valid  = 1'b0;")
    end = copy.index("  // --------------------------------------------------------------------------\n  // Return registers")
    copy = copy[:start] + delay + copy[end:]
    copy = copy.replace("output logic [NUM_ENGINES-1:0][60:0]  rsp_plane", "output logic [NUM_ENGINES-1:0][131:0] rsp_plane")
    copy = copy.replace("logic [60:0] result_plane;", "logic [131:0] result_plane;")
    copy = copy.replace("module fpf_solver%s_probe #(" % suffix, "module fpf_solver%s_delay #(" % suffix)
    open("fpf_solver%s_delay.sv" % suffix, "w").write(copy)
