# JOINT SWITCHING
# laypnr times the inputs of a gate that share one net as switching together, which adds 7.4 ps
# to sync_ready's setup at FF through an OA332 with two inputs on one net. Sign-off and the chip
# top time with OpenSTA, which takes the inputs one by one, so the model does too.
set_joint_inputs 0
