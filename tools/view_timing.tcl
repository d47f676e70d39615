# ============================================================================
# view_timing.tcl
# Router timer settings for the hand-off views
# ============================================================================

# The sign-off and the flat timing of the model check time the inputs of a
# gate one by one. laypnr by default times inputs that carry one signal as
# switching together (set_joint_inputs 1), which shortens early delays. At
# the beam output's counter of dbf, where beam_ready reaches A1, B1 and C1 of
# one a221oi, the slow models' hold at beam_ready came out 0.106 ns above
# flat timing with it.
set_joint_inputs 0
