# CLOCK WIRES
# The platform's clock wire estimate (51 ohm/um) is far above M5 (19 ohm/um),
# which the tree is routed on.
set_wire_rc -clock -layer M5
