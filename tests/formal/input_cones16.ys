# ----------------------------------------------------------------------------
# input_cones16.ys  Cones that the flush proofs leave out, S = 16
# ----------------------------------------------------------------------------

read_slang --top fpf_input -G NUM_ENGINES=3 -j 1 --single-unit --ignore-timing fpf_input.sv
prep -top fpf_input
flatten
opt_clean

# No flush register feeds the depth word or the threshold
select -assert-none w:event_depth_word w:event_threshold %u %ci* w:flush_seq_q w:flush_short_q %u %i

# The data inputs feed no other output
select -assert-none o:* w:event_depth_word w:event_threshold %u %d %ci* w:pix_in_depth w:pix_in_amp %u w:cfg_thr_scale %u w:cfg_amp_min %u %i

# Neighbour that must fail: the depth word does depend on the data inputs
select -assert-any w:event_depth_word %ci* w:flush_seq_q w:pix_in_depth %u %i
