# single-input arcs
# The default (set_joint_inputs 1) times the inputs of a gate that share one net as switching
# together. OpenSTA, which sign-off and the views check use, times each input alone, and the
# models must agree with it: an AO32x1 with A2 and A3 on one net was otherwise 12 ps slower.
set_joint_inputs 0
