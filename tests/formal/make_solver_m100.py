# ----------------------------------------------------------------------------
# make_solver_m100.py  Solver copies with the core cut and its inputs on ports
# ----------------------------------------------------------------------------

# fpf_solver_probe.sv is the solver as written. fpf_solver_m100_probe.sv never
# loads engine 0's entry pass, the mutant, and fpf_solver_m100x_probe.sv never
# loads engine 0's entry moments, which the proof's check must catch.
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
for suffix, changed in copies.items():
    copy = probe.replace(load, changed).replace("module fpf_solver #(", "module fpf_solver%s_probe #(" % suffix)
    open("fpf_solver%s_probe.sv" % suffix, "w").write(copy)
