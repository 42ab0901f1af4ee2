# ----------------------------------------------------------------------------
# make_capture_gate.py  Line buffer copies with a changed capture gate
# ----------------------------------------------------------------------------

# Each copy takes the word that a macro reads from a port, for the SRAM
# stand-in of sram_word.v. fpf_linebuf_word.sv is the original,
# fpf_linebuf_word_inverted.sv and fpf_linebuf_word_stuck.sv invert the
# test pin of one capture gate or hold it at 1, the mutants, for the gate
# that mutated_index names. fpf_linebuf_word_late.sv captures one cycle
# late at that gate, which the proof's check must catch.
source = open("fpf_linebuf.sv").read()


def replace(text, old, new, count=1):
    assert text.count(old) == count, old
    return text.replace(old, new)


text = replace(source, "  output logic [15:0][15:0] sram_capture\n);",
               "  output logic [15:0][15:0] sram_capture,\n"
               "  input  logic [15:0][15:0] read_word,\n"
               "  input  logic [3:0]        mutated_index\n);")
for kind in ("DEPTH", "THRESHOLD"):
    text = replace(text, "        .dout      (dout[%s_INDEX]),\n" % kind,
                   "        .dout      (dout[%s_INDEX]),\n        .read_word (read_word[%s_INDEX]),\n" % (kind, kind))

pin = "      .test_enable (scan_mode),\n      .gclk        (capture_clk)"
enable = "      .enable      (read_done_q[index]),\n"
copies = {
    "": text,
    "_inverted": replace(text, pin, "      .test_enable (index == mutated_index ? ~scan_mode : scan_mode),\n"
                                    "      .gclk        (capture_clk)"),
    "_stuck": replace(text, pin, "      .test_enable (index == mutated_index ? 1'b1 : scan_mode),\n"
                                 "      .gclk        (capture_clk)"),
    "_late": replace(text, "  logic [15:0] read_done_q;\n",
                     "  logic [15:0] read_done_q;\n  logic [15:0] read_late_q;\n\n"
                     "  always_ff @(posedge clk) begin\n    read_late_q <= read_done_q;\n  end\n").replace(
                     enable, "      .enable      (index == mutated_index ? read_late_q[index] : read_done_q[index]),\n"),
}
for suffix, body in copies.items():
    name = "fpf_linebuf_word%s" % suffix
    open(name + ".sv", "w").write(replace(body, "module fpf_linebuf (", "module %s (" % name))
