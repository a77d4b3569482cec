# Registers keep their own flops (SYNTH_CANONICALIZE_TCL, top only)
# Synthesis merges registers that always hold equal values: the repeated
# context bits of op_rd_addr, op_fire and last_fire_q, and the first stage of
# the scoreboard's result pipelines. Sign-off's comparison with the RTL then
# found no partner for them, and 4,204 of 5,016 registers' next states
# differed (r08). Every register of the top is marked keep here, which stops
# the merge; enables are still folded and constant registers still removed.
setattr -set keep 1 t:\$*dff*
puts "keep: registers marked so that synthesis does not merge them"
