source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb $::env(CHECK_STAGE).sdc
estimate_parasitics -placement

# SUMMARY
# Ideal clocks until the clock tree is built. Setup is judged at the slow
# corner and hold at the fast one, each with the derates of the constraints.
set report_file $::env(REPORT_FILE)
report_wns -max -digits 1 > $report_file
report_tns -max -digits 1 >> $report_file
report_wns -min -digits 1 >> $report_file
report_tns -min -digits 1 >> $report_file
report_worst_slack -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file

# WORST PATHS BY CLOCK
foreach clock {clk hclk} {
  report_checks -path_delay max -corner slow -path_group $clock -format end -group_path_count 5 >> $report_file
}
report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -corner fast -format end -group_path_count 10 >> $report_file

# FUNCTIONAL MODE
# The flow leaves scan_en free, so its paths into the SRAM enables are timed
# against the port budget. Sign-off holds it at 0 in the functional mode.
set_case_analysis 0 [get_ports scan_en]
set channel [open $report_file a]
puts $channel "\nWith scan_en at 0:"
close $channel
report_wns -max -digits 1 >> $report_file
report_tns -max -digits 1 >> $report_file
report_wns -min -digits 1 >> $report_file
report_tns -min -digits 1 >> $report_file
report_worst_slack -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_checks -path_delay max -corner slow -path_group clk -format end -group_path_count 5 >> $report_file

# VT MIX
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set channel [open $report_file a]
puts $channel [format "\nSLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $channel
