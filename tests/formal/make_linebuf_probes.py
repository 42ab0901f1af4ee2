# ----------------------------------------------------------------------------
# make_linebuf_probes.py  Line buffer copies with the write issue on ports
# ----------------------------------------------------------------------------

import sys

# Writes the original line buffer and mutant 9 of the draw with seed 9, each
# with the write that goes to the pin registers on probe ports, and a
# neighbour of the mutant that changes an output
source = open(sys.argv[1]).read()


def replace(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


ports_end = "  output logic [15:0][15:0] sram_capture\n);"
probes = """  output logic [15:0][15:0] sram_capture,
  output logic              probe_write,
  output logic [1:0]        probe_slot,
  output logic              probe_parity,
  output logic [8:0]        probe_address
);"""

issue_end = "  assign issue_address = pending_valid_q ? pending_address_q : write_address;\n"
probe_assigns = issue_end + """
  assign probe_write   = issue_write;
  assign probe_slot    = issue_slot;
  assign probe_parity  = issue_parity;
  assign probe_address = issue_address;
"""

original_load = """      pending_valid_q <= write_blocked;
      if (write_blocked) begin
        pending_slot_q    <= write_slot;
        pending_parity_q  <= write_parity;
        pending_address_q <= write_address;
      end"""

# Mutant 9: the parity of a waiting write loads when the write is not blocked
mutant_load = """      pending_valid_q <= write_blocked;
      if (write_blocked) begin
        pending_slot_q    <= write_slot;
        pending_address_q <= write_address;
      end
      if (!write_blocked) begin
        pending_parity_q  <= write_parity;
      end"""

# Neighbour: the parity of a waiting write inverted
wrong_load = """      pending_valid_q <= write_blocked;
      if (write_blocked) begin
        pending_slot_q    <= write_slot;
        pending_parity_q  <= ~write_parity;
        pending_address_q <= write_address;
      end"""

for name, load in [("fpf_linebuf_probe", original_load), ("fpf_linebuf_s9m9", mutant_load),
                   ("fpf_linebuf_s9m9_wrong", wrong_load)]:
    text = replace(source, "module fpf_linebuf (", "module %s (" % name)
    text = replace(text, ports_end, probes)
    text = replace(text, issue_end, probe_assigns)
    text = replace(text, original_load, load)
    with open(name + ".sv", "w") as out:
        out.write(text)
