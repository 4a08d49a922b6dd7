# The layout tool's timer takes a gate's inputs that carry one signal as switching
# together, which sign-off's timer does not: that alone read 3.5 ps more on the lane's
# worst path at SS. The hand-off session times each input on its own, as sign-off does.
set_joint_inputs 0
