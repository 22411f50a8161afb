# clock wires
# The platform estimates every clock wire at 51 ohm/um. The tree is routed on
# M4 to M6, so it is built and repaired with M5's 19 ohm/um.
set_wire_rc -clock -layer M5
