# Router settings of the timing views

# Time the inputs of a gate that carry one signal one by one, as sign-off's timer does. The
# router's default counts them as switching together, which shortens early paths through a
# mux's select and its complement, so the views asked more hold time than sign-off.
set_joint_inputs 0
