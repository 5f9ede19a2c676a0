# laypnr counts the inputs of a gate that one net drives as switching
# together and adds delay for it, which sign-off's timer does not. The stage
# reports time each input alone, as sign-off does.
set_joint_inputs 0
