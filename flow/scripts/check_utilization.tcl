source [file join [file dirname [info script]] read_design.tcl]
set block [read_design $::env(CHECK_DESIGN)]

# TARGET
# The outline moves in steps of one row height, about 0.35 points of
# utilization, and small netlist changes move the figure as much again.
set utilization_target 0.54
set utilization_tolerance 0.01

# AREAS
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$inst isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0 || $macro_area == 0 || $tap_area == 0} {
  error "$::env(CHECK_DESIGN) has no floorplan with macros and taps"
}

# REPORT
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
set passed [expr {abs($utilization - $utilization_target) <= $utilization_tolerance + 1e-9}]
set lines [list \
  [format "standard cells %10.1f um2" $cell_area] \
  [format "taps           %10.1f um2" $tap_area] \
  [format "macros         %10.1f um2" $macro_area] \
  [format "core           %10.1f um2 (%.2f x %.2f um)" $core_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
  "" \
  [format "utilization %s: %.1f%% (target %.0f%%, within %.0f point), on %s" [expr {$passed ? "PASS" : "FAIL"}] \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}] \
    [file tail $::env(CHECK_DESIGN)]]]
set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {!$passed} {
  exit 1
}
