source [file join [file dirname [info script]] sram_clocks.tcl]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 to M7. M5's values give the tree builder the delays that routing will.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM CLOCK PINS
detach_sram_clocks
