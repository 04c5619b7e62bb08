# The layout tool times gate inputs that carry one signal as switching together, and its model writer does so
# otherwise than its timing of the block: src_valid's hold arc of the 1.55 GHz grade came out 2.76 ps apart at FF.
# Sign-off's timer takes one input at a time, and so do both sides of the hand-off views.
set_joint_inputs 0
