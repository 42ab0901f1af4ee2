# ----------------------------------------------------------------------------
# make_window_m9.py  Window former copies with a register left unreset
# ----------------------------------------------------------------------------

# fpf_window_m9.sv drops the reset of win_valid_q, the mutant. fpf_window_turn.sv
# drops the reset of turn_q instead, which the proof's check must catch.
source = open("fpf_window.sv").read()
anchor = "  // --------------------------------------------------------------------------\n  // Hand-off, cycle E+6\n"
assert source.count(anchor) == 1

copies = {
    "m9": ("      win_valid_q   <= '0;\n",
           "        win_valid_q[engine] <= dispatch & (turn_q == TURN_BITS'(engine));\n",
           """    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      win_valid_q[engine] <= dispatch & (turn_q == TURN_BITS'(engine));
    end
"""),
    "turn": ("      turn_q        <= '0;\n",
             """      if (dispatch) begin
        turn_q <= (turn_q == TURN_BITS'(NUM_ENGINES - 1)) ? '0 : turn_q + 1'b1;
      end
""",
             """    if (dispatch) begin
      turn_q <= (turn_q == TURN_BITS'(NUM_ENGINES - 1)) ? '0 : turn_q + 1'b1;
    end
"""),
}

for suffix, (reset, update, unreset) in copies.items():
    assert source.count(reset) == 1 and source.count(update) == 1
    copy = source.replace(reset, "").replace(update, "")
    copy = copy.replace(anchor, "  always_ff @(posedge clk) begin\n" + unreset + "  end\n\n" + anchor)
    copy = copy.replace("module fpf_window #(", "module fpf_window_%s #(" % suffix)
    open("fpf_window_%s.sv" % suffix, "w").write(copy)
