# the layout stages time as sign-off does: a gate's inputs that carry one
# signal switch one by one, and no net is buffered against its neighbours'
# switching, which sign-off's timing does not model
set_joint_inputs 0
set_signoff_parts -noise_cures 0
