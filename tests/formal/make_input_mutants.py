# ----------------------------------------------------------------------------
# make_input_mutants.py  Input unit copies for the flush proofs
# ----------------------------------------------------------------------------

import sys

# Writes the two mutants of the draw with seed 3 that touch the flush
# schedule, each with a neighbour that changes an output
source = open(sys.argv[1]).read()


def replace(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


def rename(text, name):
    return replace(text, "module fpf_input #(", "module %s #(" % name)


block_start = """    end else if (input_hold) begin
      flush_active_q <= 1'b0;
    end else if (eof_accepted) begin"""
block_end = """      end
    end
  end

  // --------------------------------------------------------------------------
  // Event kinds"""

# Mutant 4: bit 0 of flush_seq_q read inverted everywhere. Yosys builds the
# hold of the register from its output, so the stored bit flips in every
# cycle without a load.
m4 = rename(source, "fpf_input_s3m4")
m4 = replace(m4, "  logic [2:0] flush_seq_q;\n",
             "  logic [2:0] flush_seq_stored_q;\n  logic [2:0] flush_seq_q;\n"
             "  assign flush_seq_q = flush_seq_stored_q ^ 3'b001;\n")
m4 = replace(m4, "      flush_seq_q    <= '0;", "      flush_seq_stored_q <= '0;")
m4 = replace(m4, "      flush_seq_q    <= pixel_seq_q + 3'd1;", "      flush_seq_stored_q <= pixel_seq_q + 3'd1;")
m4 = replace(m4, "          flush_seq_q <= flush_seq_q + 3'd1;", "          flush_seq_stored_q <= flush_seq_q + 3'd1;")
m4 = replace(m4, block_start, """    end else begin
      flush_seq_stored_q <= flush_seq_q;
      if (input_hold) begin
      flush_active_q <= 1'b0;
    end else if (eof_accepted) begin""")
m4 = replace(m4, block_end, """      end
    end
    end
  end

  // --------------------------------------------------------------------------
  // Event kinds""")

# Neighbour of mutant 4: the bit inverted only where the flush event reads it
m4_use = rename(source, "fpf_input_s3m4_use")
m4_use = replace(m4_use, "assign event_seq  = column_from_flush ? flush_seq_q : pixel_seq_q;",
                 "assign event_seq  = column_from_flush ? (flush_seq_q ^ 3'b001) : pixel_seq_q;")

# Mutant 27: flush_short_q resets to 1
m27 = rename(source, "fpf_input_s3m27")
m27 = replace(m27, "      flush_short_q  <= 1'b0;", "      flush_short_q  <= 1'b1;")

# Neighbour of mutant 27: reset to 1 and never loaded at eof
m27_stuck = replace(m27, "module fpf_input_s3m27 #(", "module fpf_input_s3m27_stuck #(")
m27_stuck = replace(m27_stuck, "      flush_short_q  <= pixel_row_q == 3'd2;\n", "")

for name, text in [("fpf_input_s3m4", m4), ("fpf_input_s3m4_use", m4_use),
                   ("fpf_input_s3m27", m27), ("fpf_input_s3m27_stuck", m27_stuck)]:
    with open(name + ".sv", "w") as out:
        out.write(text)
