# ----------------------------------------------------------------------------
# make_window_column.py  Window former copies with a changed empty point
# ----------------------------------------------------------------------------

# The proof takes one step per clk edge, so each copy loads its main and
# head registers with the gates' enables instead of through the gates. The
# latch of a gate passes an enable that is stable at the rising edge, which
# gives the same loads. fpf_window_enable.sv is the original,
# fpf_window_empty.sv gives an invalid point of a column the threshold of the
# input free_threshold instead of 0, which holds every mutant of a threshold
# bit of that constant (8 a 9, and 8 a 10 of the fpf16 draws), and
# fpf_window_empty_valid.sv sets the valid bit of that constant instead,
# which the proof's check must catch.
import sys

source = open(sys.argv[1]).read()


def replace(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


for name, enable in (("main", "main_load"), ("head0", "head0_load"), ("head1", "head1_load")):
    source = replace(source, "  always_ff @(posedge %s_clk or negedge rst_n) begin" % name,
                     "  always_ff @(posedge clk or negedge rst_n) begin")
    source = replace(source, "    end else begin\n      %s_q <= " % name,
                     "    end else if (%s || scan_mode) begin\n      %s_q <= " % (enable, name))

ports_end = "  output logic [3:0]             nofit_markers\n);"
ports = "  output logic [3:0]             nofit_markers,\n  input  logic [15:0]            free_threshold\n);"
empty = "      column[k]      = point_valid ? {1'b1, depth_word[13:0], threshold_word} : 31'd0;"
copies = {
    "enable": source,
    "empty": replace(replace(source, empty, empty.replace("31'd0", "{15'd0, free_threshold}")), ports_end, ports),
    "empty_valid": replace(replace(source, empty, empty.replace("31'd0", "{1'b1, 14'd0, free_threshold}")), ports_end, ports),
}
for suffix, text in copies.items():
    open("fpf_window_%s.sv" % suffix, "w").write(replace(text, "module fpf_window #(", "module fpf_window_%s #(" % suffix))
