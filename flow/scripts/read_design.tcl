# A saved database of the flow, or a netlist linked against the cell views.
proc read_design {design} {
  if {![file readable $design]} {
    error "cannot read $design"
  }
  if {[file extension $design] eq ".v"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_verilog $design
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $design
  }
  return [ord::get_db_block]
}
