# Before the clock tree

# The platform estimates clock wires at 51 ohm/um, the average of its
# layers. The tree's trunks run on M5, which has 19.
set_wire_rc -clock -layer M5

# The partitions stay on the clock nets as sinks. The builder takes each
# one's insertion delay from its Liberty view (clock tree path arcs), so
# the top's registers are clocked with the partitions' own registers.
