# The router's timer takes the inputs of a gate that one signal drives as switching
# together, which sign-off's timer does not. Time them one by one, so that the path
# scripts read the delays that sign-off reads (3.3 ps on each AO33 of the worst path).
set_joint_inputs 0
