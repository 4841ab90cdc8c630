source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] read_parasitics.tcl]
load_design $::env(CHECK_STAGE).odb $::env(CHECK_STAGE).sdc
set_propagated_clock [all_clocks]

set parasitics $::env(PARASITICS)
read_parasitics $parasitics

set report_file $::env(REPORT_FILE)
set channel [open $report_file w]

proc summary {channel title} {
  puts $channel $title
  puts $channel [format "  setup at slow: worst %7.1f ps, total %9.1f ps" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
  puts $channel [format "  hold at fast:  worst %7.1f ps, total %9.1f ps" \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
  puts $channel [format "  setup at fast: worst %7.1f ps; hold at slow: worst %7.1f ps" \
    [worst_slack -max -corner fast] [worst_slack -min -corner slow]]
}

# SUMMARY
# The flow leaves scan_en free, so it is timed as a functional input too.
# Sign-off holds it at 0 in the functional mode, as the paths below do.
summary $channel "$::env(CHECK_STAGE), $parasitics, scan_en free:"
set_case_analysis 0 [get_ports scan_en]
summary $channel "$::env(CHECK_STAGE), $parasitics, scan_en at 0:"

# CELLS
set cells 0
set slvt 0
set area 0.0
set buffers 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
  }
}
puts $channel [format "cells: %d, %.1f um2, buffers %d, SLVT %d (%.1f%%)" $cells $area $buffers $slvt \
  [expr {100.0 * $slvt / $cells}]]
close $channel

# PATHS
report_checks -path_delay max -corner slow -format end -group_path_count 10 >> $report_file
report_checks -path_delay max -corner slow -group_path_count 2 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -corner fast -format end -group_path_count 10 >> $report_file
report_checks -path_delay min -corner fast -group_path_count 1 -fields {fanout capacitance slew} >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout >> $report_file

# SCAN ENABLE
unset_case_analysis [get_ports scan_en]
report_checks -path_delay max -corner slow -through [get_ports scan_en] -format end -group_path_count 5 >> $report_file
