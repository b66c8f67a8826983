# Clock wires before the tree is built

# The platform estimates clock wires at a lower layer's resistance. The
# tree's nets are routed from M4 up and mostly on M5, so they are
# estimated at M5's value.
set_wire_rc -clock -layer M5
