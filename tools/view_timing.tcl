# Router timing for the hand-off models

# Time the inputs of a gate that carry one signal one at a time, as sign-off
# does. The router's default times them as switching together, which put up
# to 12 ps into the models' port arcs that flat timing does not have.
set_joint_inputs 0
