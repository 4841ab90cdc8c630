source [file join [file dirname [info script]] sram_clocks.tcl]

# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, which the
# constraints find only once the tree is built, so they are read again. The
# flow no longer holds SDC_FILE at this stage.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]

# CLOCK GATES
# The tree builder may size the clock gates. Repair may not, since a gate's
# size moves the latency of its whole branch.
set_dont_use [get_lib_cells */ICG*]

# SRAM CLOCKS
attach_sram_clocks $::env(SRAM_CLOCK_LEAD) $::env(SRAM_CLOCK_CORNER) $::env(SRAM_CLOCK_DRIVER) \
  $::env(SRAM_CLOCK_BUFFER) $::env(SRAM_CLOCK_RADIUS) $::env(SRAM_CLOCK_NEAR)
global_connect
detailed_placement
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
