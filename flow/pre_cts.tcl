# CLOCK WIRES
# The tree's upper levels run on M5 to M7, so its wires are estimated with
# M5's resistance (19 mohm/um) rather than the platform's clock figure of
# 51 mohm/um, which sizes and spaces the buffers for a wire three times worse.
set_wire_rc -clock -layer M5
