# Router settings for writing timing views

# Time each input of a cell on its own arc, as sign-off's timer does
# With sta_joint_inputs at its default of 1, the router times two inputs of one cell on the same net as switching
# together, on the cell's fastest conditional arc. The top's view then took AO32x1 _15799_ (A2 and A3 on one net)
# as 13.7 ps faster on a falling input than sign-off's timer, which takes the cell's default arc, and its hold
# arc on load_addr[2] was 14.3 ps above the routed top's (T12 layout, slow corner).
set ::sta_joint_inputs 0
