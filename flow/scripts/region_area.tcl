# REGION AREA
# Standard-cell area by region of the two-column floorplan of releases 1.6
# and 1.7, for the area-recovery note: the west control region, the four
# lane channels, the strips and the middle band (each split into the west
# column, the spine and the east column), the spine beside the tile rows,
# and the east edge. A region's free area is its area less the macros and
# their halos, sampled on a grid of 0.216 x 0.27 um. Each cell counts in the
# region of its centre. Taps, spares and the tree's buffers are given apart
# from the function's cells; cells not yet placed are left out, so that on
# a floorplan the report gives the free area alone. The report is a figure,
# with no target.
source [file join [file dirname [info script]] read_design.tcl]
set block [read_design $::env(CHECK_DESIGN)]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
proc um {value} { return [expr {double($value) / $::dbu}] }

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      set box [$inst getBBox]
      return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  utl::error FLW 961 "No macro matches $pattern."
}
for {set bank 0} {$bank < 8} {incr bank} {
  set box($bank) [macro_box "^g_tile\\\[[expr {$bank / 2}]\\\]\\.u_tile\\.u_bank[expr {$bank % 2}]\\.u_macro\$"]
}
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set b [$inst getBBox]
    lappend macros [list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]]
  }
}

set cx0 [um [$core xMin]]; set cy0 [um [$core yMin]]
set cx1 [um [$core xMax]]; set cy1 [um [$core yMax]]
# Columns in x: control, west tile column (bank, channel, bank), spine,
# east tile column, east edge. Rows in y: south strip, south row, middle
# band, north row, north strip.
lassign $box(0) w0x0 ny0 w0x1 ny1
lassign $box(1) w1x0 - w1x1 -
lassign $box(2) - sy0 - sy1
lassign $box(4) e0x0 - e0x1 -
lassign $box(5) e1x0 - e1x1 -
set xs [list control $cx0 $w0x0 west_column $w0x0 $w1x1 spine $w1x1 $e0x0 east_column $e0x0 $e1x1 east_edge $e1x1 $cx1]
set ys [list south_strip $cy0 $sy0 south_row $sy0 $sy1 middle_band $sy1 $ny0 north_row $ny0 $ny1 north_strip $ny1 $cy1]

# A region's name: strips and band by column; in the tile rows, the west
# and east columns split into their channel and their banks.
proc region_of {x y} {
  global xs ys w0x1 w1x0 e0x1 e1x0
  foreach {xn xa xb} $xs { if {$x >= $xa && $x < $xb} { set col $xn; break } }
  foreach {yn ya yb} $ys { if {$y >= $ya && $y < $yb} { set row $yn; break } }
  if {![info exists col] || ![info exists row]} { return outside }
  if {$row eq "south_row" || $row eq "north_row"} {
    if {$col eq "west_column"} {
      set col [expr {$x >= $w0x1 && $x < $w1x0 ? "west_channel" : "west_banks"}]
    } elseif {$col eq "east_column"} {
      set col [expr {$x >= $e0x1 && $x < $e1x0 ? "east_channel" : "east_banks"}]
    }
  }
  return "$row/$col"
}

# Free area of each region on a 0.054 x 0.27 grid of sample points: inside
# the core, outside every macro and its halo.
set free [dict create]
set gross [dict create]
for {set y [expr {$cy0 + 0.135}]} {$y < $cy1} {set y [expr {$y + 0.27}]} {
  for {set x [expr {$cx0 + 0.027}]} {$x < $cx1} {set x [expr {$x + 0.054 * 4}]} {
    set r [region_of $x $y]
    dict incr gross $r
    set blocked 0
    foreach m $macros {
      lassign $m mx0 my0 mx1 my1
      if {$x > $mx0 - $halo_x && $x < $mx1 + $halo_x && $y > $my0 - $halo_y && $y < $my1 + $halo_y} { set blocked 1; break }
    }
    if {!$blocked} { dict incr free $r }
  }
}
set sample [expr {0.054 * 4 * 0.27}]

set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock] || [$master isFiller] || ![$inst isPlaced]} { continue }
  set b [$inst getBBox]
  set x [expr {([um [$b xMin]] + [um [$b xMax]]) / 2}]
  set y [expr {([um [$b yMin]] + [um [$b yMax]]) / 2}]
  set a [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$inst getName]
  set mname [$master getName]
  if {[string match TAPCELL* $mname]} { set kind taps
  } elseif {[string match spare* $name] || [string match *spare_* $name]} { set kind spares
  } elseif {[string match clkbuf* $name] || [string match clkload* $name] || [string match *sram_clock* $name]} { set kind clock
  } else { set kind logic }
  set r [region_of $x $y]
  dict set area $r $kind [expr {[dict exists $area $r $kind] ? [dict get $area $r $kind] + $a : $a}]
}

set out [open $::env(REPORT_FILE) w]
puts $out [format "%-26s %9s %9s %9s %8s %8s %8s %8s %7s" region gross free logic clock spares taps total density]
set totals {0 0 0 0 0 0 0}
foreach {yn - -} $ys {
  foreach col {control west_column west_banks west_channel spine east_column east_banks east_channel east_edge} {
    set r "$yn/$col"
    if {![dict exists $gross $r]} { continue }
    set g [expr {[dict get $gross $r] * $sample}]
    set f [expr {[dict exists $free $r] ? [dict get $free $r] * $sample : 0}]
    set row [list $g $f]
    set t 0
    foreach kind {logic clock spares taps} {
      set v [expr {[dict exists $area $r $kind] ? [dict get $area $r $kind] : 0}]
      lappend row $v
      set t [expr {$t + $v}]
    }
    lappend row $t
    puts $out [format "%-26s %9.1f %9.1f %9.1f %8.1f %8.1f %8.1f %8.1f %6.1f%%" $r {*}$row [expr {$f > 0 ? 100 * $t / $f : 0}]]
    set totals [lmap a $totals b $row {expr {$a + $b}}]
  }
}
puts $out [format "%-26s %9.1f %9.1f %9.1f %8.1f %8.1f %8.1f %8.1f %6.1f%%" total {*}$totals [expr {100 * [lindex $totals 6] / [lindex $totals 1]}]]
close $out
if {[lindex $totals 1] <= 0} {
  error "no free area found in $::env(CHECK_DESIGN)"
}
puts [exec cat $::env(REPORT_FILE)]
