# Placement estimates up to the clock tree, global routes after it, and the
# extracted SPEF of the final stage, read for each corner. The tree's own
# estimates price clock wires as the clock tree stage does.
proc read_parasitics {parasitics} {
  if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    estimate_parasitics -placement
  } elseif {$parasitics eq "global_routing"} {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
  } else {
    read_spef -corner slow $parasitics
    read_spef -corner fast $parasitics
  }
}
