# the inputs of a gate that carry one signal are timed one by one, as in sign-off
set_joint_inputs 0
