source [file join [file dirname [info script]] sram_clocks.tcl]

# SRAM CLOCKS
global_route -start_incremental
trim_sram_clocks $::env(SRAM_CLOCK_LEAD) $::env(SRAM_CLOCK_CORNER) $::env(SRAM_CLOCK_TRIM_CELLS) \
  $::env(SRAM_CLOCK_SLEW)
detailed_placement
global_route -end_incremental

# REPAIR
# Setup and hold at the SRAM inputs move with their clocks.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
