# ----------------------------------------------------------------------------
# make_capture_gate.py  Line buffer and window copies for the capture proof
# ----------------------------------------------------------------------------

# The proof takes one step per clk edge, so the copies load their gated
# registers with the gates' enables instead of through the gates. The latch
# of a gate passes an enable that is stable at the rising edge, which gives
# the same loads. fpf_linebuf_word.sv also takes the word that a macro reads
# from a port, for the SRAM stand-in of sram_word.v, and fpf_window_enable.sv
# is the window former.
source = open("fpf_linebuf.sv").read()


def replace(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


text = replace(source, "  output logic [15:0][15:0] sram_capture\n);",
               "  output logic [15:0][15:0] sram_capture,\n  input  logic [15:0][15:0] read_word\n);")
for kind in ("DEPTH", "THRESHOLD"):
    text = replace(text, "        .dout      (dout[%s_INDEX]),\n" % kind,
                   "        .dout      (dout[%s_INDEX]),\n        .read_word (read_word[%s_INDEX]),\n" % (kind, kind))
text = replace(text, "    always_ff @(posedge capture_clk or negedge rst_n) begin",
               "    always_ff @(posedge clk or negedge rst_n) begin")
text = replace(text, "      end else begin\n        capture_q <= dout[index];",
               "      end else if (read_done_q[index] || scan_mode) begin\n        capture_q <= dout[index];")
open("fpf_linebuf_word.sv", "w").write(replace(text, "module fpf_linebuf (", "module fpf_linebuf_word ("))
