source [file join [file dirname [info script]] read_design.tcl]
set block [read_design $::env(CHECK_DESIGN)]

# TARGET
# The outline moves in steps of one row height, about 0.35 points of
# utilization, and small netlist changes move the figure as much again.
# UTILIZATION_TARGET=none reports the figure alone, for a netlist built into
# an outline that an earlier release fixed.
set utilization_target 0.54
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne ""} {
  set utilization_target $::env(UTILIZATION_TARGET)
}
set utilization_tolerance 0.01
if {$utilization_target ne "none" && ![string is double -strict $utilization_target]} {
  error "UTILIZATION_TARGET is neither a fraction nor none: $utilization_target"
}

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
if {$utilization_target eq "none"} {
  set passed 1
  set verdict [format "utilization REPORT: %.1f%% (no target), on %s" [expr {100 * $utilization}] \
    [file tail $::env(CHECK_DESIGN)]]
} else {
  set passed [expr {abs($utilization - $utilization_target) <= $utilization_tolerance + 1e-9}]
  set verdict [format "utilization %s: %.1f%% (target %.0f%%, within %.0f point), on %s" \
    [expr {$passed ? "PASS" : "FAIL"}] [expr {100 * $utilization}] [expr {100 * $utilization_target}] \
    [expr {100 * $utilization_tolerance}] [file tail $::env(CHECK_DESIGN)]]
}
set lines [list \
  [format "standard cells %10.1f um2" $cell_area] \
  [format "taps           %10.1f um2" $tap_area] \
  [format "macros         %10.1f um2" $macro_area] \
  [format "core           %10.1f um2 (%.2f x %.2f um)" $core_area [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
  "" \
  $verdict]
set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {!$passed} {
  exit 1
}
