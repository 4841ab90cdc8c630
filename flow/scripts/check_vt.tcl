source [file join [file dirname [info script]] read_design.tcl]
set block [read_design $::env(CHECK_DESIGN)]

# TARGET
set slvt_share_max 0.25

# CELLS BY FLAVOUR
# Logic cells only, so taps, fillers and macros are left out.
set cells 0
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock] || [$master getType] ne "CORE" || ![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    continue
  }
  incr cells
  dict incr flavours $flavour
}
if {$cells == 0} {
  error "no standard cells found in $::env(CHECK_DESIGN)"
}

# REPORT
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {double($slvt) / $cells}]
set passed [expr {$share <= $slvt_share_max}]
set lines [list [format "%-8s %s" flavour cells]]
foreach flavour [lsort [dict keys $flavours]] {
  lappend lines [format "%-8s %d" $flavour [dict get $flavours $flavour]]
}
lappend lines "" [format "vt_share %s: SLVT %d of %d cells, %.1f%% (at most %.0f%%), on %s" \
  [expr {$passed ? "PASS" : "FAIL"}] $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_share_max}] \
  [file tail $::env(CHECK_DESIGN)]]
set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {!$passed} {
  exit 1
}
