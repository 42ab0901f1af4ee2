# ----------------------------------------------------------------------------
# make_solver16.py  Three-engine solver copies with a delay for a core
# ----------------------------------------------------------------------------

# Reads the fpf16 solver. fpf_solver16.sv is the solver as written, for the
# proofs that need its core, and fpf_solver16_delay.sv the same with a delay,
# fpf_solver16_pass_delay.sv never loads engine 1's entry pass, and
# fpf_solver16_rank_delay.sv reads bit 0 of engine 2's pass as 0 in its rank,
# the mutants. fpf_solver16_moments_delay.sv never loads engine 1's entry
# moments, which the proof's check must catch. fpf_solver16_entry_delay.sv
# loads every entry pass only without a request, fpf_solver16_first_delay.sv
# reads bit 0 of engine 0's pass as 1 in the rank of its new request, and
# fpf_solver16_free_delay.sv takes the pass bits of every rank from the port
# free_pass, which holds any change of them. The core of each copy is a
# six-cycle delay that returns the whole request as its result.
source = open("fpf_solver.sv").read()

# The labels of the round trip checks name one cell per engine, which the
# formal front end rejects, so the checks are kept without them
for label in ("request_taken: ", "plane_in_time: "):
    assert source.count(label) == 1
    source = source.replace(label, "")
open("fpf_solver16.sv", "w").write(source.replace("module fpf_solver #(", "module fpf_solver16 #("))

core_start = source.index("  fpf_solver_core #(")
core_end = source.index("  // --------------------------------------------------------------------------\n  // Return registers")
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
base = source[:core_start] + delay + source[core_end:]
base = base.replace("output logic [NUM_ENGINES-1:0][60:0]  rsp_plane", "output logic [NUM_ENGINES-1:0][131:0] rsp_plane")
base = base.replace("logic [60:0] result_plane;", "logic [131:0] result_plane;")
assert "[131:0] rsp_plane" in base and "logic [131:0] result_plane;" in base

load = """        if (req_valid[e]) begin
          entry_pass[e]    <= req_pass[e];
          entry_moments[e] <= req_moments[e];
        end
"""
rank = "    assign rank_next[e]    = {waiting_next[e], req_valid[e] ? req_pass[e] : entry_pass[e]};\n"
assert base.count(load) == 1 and base.count(rank) == 1

copies = {
    "": base,
    "_pass": base.replace(load, """        if (req_valid[e] && e != 1) begin
          entry_pass[e]    <= req_pass[e];
        end
        if (req_valid[e]) begin
          entry_moments[e] <= req_moments[e];
        end
"""),
    "_rank": base.replace(rank, """    assign rank_next[e]    = {waiting_next[e], req_valid[e] ? req_pass[e] : entry_pass[e]}
                           & ~3'(e == 2);
"""),
    "_moments": base.replace(load, """        if (req_valid[e]) begin
          entry_pass[e]    <= req_pass[e];
        end
        if (req_valid[e] && e != 1) begin
          entry_moments[e] <= req_moments[e];
        end
"""),
    "_entry": base.replace(load, """        if (!req_valid[e]) begin
          entry_pass[e]    <= req_pass[e];
        end
        if (req_valid[e]) begin
          entry_moments[e] <= req_moments[e];
        end
"""),
    "_first": base.replace(rank, """    assign rank_next[e]    = {waiting_next[e], req_valid[e] ? (e == 0 ? {req_pass[e][1], 1'b1} : req_pass[e]) : entry_pass[e]};
"""),
    "_free": base.replace(rank, """    assign rank_next[e]    = {waiting_next[e], free_pass[e]};
""").replace("  output logic [NUM_ENGINES-1:0][131:0] rsp_plane\n);",
             "  output logic [NUM_ENGINES-1:0][131:0] rsp_plane,\n  input  logic [NUM_ENGINES-1:0][1:0]   free_pass\n);"),
}
assert "input  logic [NUM_ENGINES-1:0][1:0]   free_pass" in copies["_free"]
for suffix, text in copies.items():
    text = text.replace("module fpf_solver #(", "module fpf_solver16%s_delay #(" % suffix)
    open("fpf_solver16%s_delay.sv" % suffix, "w").write(text)
