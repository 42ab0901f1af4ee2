# ----------------------------------------------------------------------------
# make_stale_word_breaks.py  Release 2.1 copies with one fix line broken
# ----------------------------------------------------------------------------

import os
import sys

# Reads the release 2.1 input unit and line buffer from the folder given and
# writes one copy of the changed file for each line of the fix, with that
# line reverted or broken. stale_word.sby reads each copy in place of the
# original.
folder = sys.argv[1]


def replace(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


input_unit = open(os.path.join(folder, "fpf_input.sv")).read()
line_buffer = open(os.path.join(folder, "fpf_linebuf.sv")).read()

input_breaks = {
    # Overrun and lost pixels write their point as valid
    "valid_gate": ("      depth_word_q2      <= {pixel_seq_q[2], depth_valid & word_valid, in_depth_q};",
                   "      depth_word_q2      <= {pixel_seq_q[2], depth_valid, in_depth_q};"),
    # Overrun and lost pixels write nothing, as in release 2.0
    "write_enable": ("  assign any_write   = pixel_event;",
                     "  assign any_write   = word_valid;"),
    # No read is cancelled
    "read_cancel": ("  assign read_cancel = read_valid & write_valid & write_valid_q2 & (read_parity == write_parity);",
                    "  assign read_cancel = 1'b0;"),
    # A cancelled read's column keeps its rows
    "column_mask": ("      column_rows      <= {column_rows_q2[4], column_rows_q2[3:0] & ~{4{read_cancel}}};",
                    "      column_rows      <= column_rows_q2;"),
}

buffer_breaks = {
    # A cancelled read still blocks the write
    "blocked_read": ("  assign write_blocked = write_valid & read_taken & (read_parity == write_parity);",
                     "  assign write_blocked = write_valid & read_valid & (read_parity == write_parity);"),
    # A cancelled read still goes to the pins
    "group_read": ("  assign group_read  = {read_taken & read_parity, read_taken & ~read_parity};",
                   "  assign group_read  = {read_valid & read_parity, read_valid & ~read_parity};"),
}

for name, (old, new) in input_breaks.items():
    open("fpf_input_%s.sv" % name, "w").write(replace(input_unit, old, new))
for name, (old, new) in buffer_breaks.items():
    open("fpf_linebuf_%s.sv" % name, "w").write(replace(line_buffer, old, new))
