# ----------------------------------------------------------------------------
# make_linebuf_hold.py  Line buffer and BIST copies for the hold proof
# ----------------------------------------------------------------------------

# fpf_linebuf_men.sv is the line buffer with its macro enables on a probe
# port, and fpf_linebuf_men_ungated.sv the same without the hold gate of
# A_MEN on any macro, the mutant. fpf_bist_early.sv raises sram_hold two
# cycles earlier, which the proof's check must catch.
source = open("fpf_linebuf.sv").read()


def replace(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


ports_end = "  output logic [15:0][15:0] sram_capture\n);"
probes = "  output logic [15:0][15:0] sram_capture,\n  output logic [15:0]       probe_men\n);"
gates = ("      assign macro_men[DEPTH_INDEX]     = men_q[DEPTH_INDEX] & ~sram_hold;\n"
         "      assign macro_men[THRESHOLD_INDEX] = men_q[THRESHOLD_INDEX] & ~sram_hold;\n")
ungated = ("      assign macro_men[DEPTH_INDEX]     = men_q[DEPTH_INDEX];\n"
           "      assign macro_men[THRESHOLD_INDEX] = men_q[THRESHOLD_INDEX];\n")

text = replace(source, ports_end, probes)
text = text.rstrip()
assert text.endswith("endmodule")
text = text[:-len("endmodule")] + "  assign probe_men = macro_men;\n\nendmodule\n"

for name, body in [("fpf_linebuf_men", text), ("fpf_linebuf_men_ungated", replace(text, gates, ungated))]:
    open(name + ".sv", "w").write(replace(body, "module fpf_linebuf (", "module %s (" % name))

bist = open("fpf_bist.sv").read()
bist = replace(bist, "  assign sram_hold         = hold_delay_q[3];", "  assign sram_hold         = hold_delay_q[1];")
open("fpf_bist_early.sv", "w").write(replace(bist, "module fpf_bist (", "module fpf_bist_early ("))
