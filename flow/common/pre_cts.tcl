# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 and
# up, and M5 (19 ohm/um) is the better estimate.
set_wire_rc -clock -layer M5
