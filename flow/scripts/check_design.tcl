source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set report {}

proc result {check value} {
  global report
  lappend report [format "%-22s %s" $check $value]
}

proc fail {check text} {
  global failures
  lappend failures $check
  result $check "FAIL $text"
}

# CONSTRAINT OBJECTS
# The queries are wrapped while the constraints are read, so that every
# pattern that matches nothing is named.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::original_$query
  proc $query {args} "
    set found \[::original_$query {*}\$args\]
    if {\[llength \$found\] == 0} {
      lappend ::unmatched \[list $query {*}\$args\]
    }
    return \$found
  "
}
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename $query {}
  rename ::original_$query $query
}
if {[llength $unmatched]} {
  fail constraint_objects "[llength $unmatched] queries match nothing: [join $unmatched {; }]"
} else {
  result constraint_objects "pass"
}

# UNCONSTRAINED ENDPOINTS
source $::env(LAYER_PARASITICS_FILE)
set setup_report $::env(REPORTS_DIR)/$::env(CHECK_STAGE)_check_setup.txt
check_setup -verbose > $setup_report
set channel [open $setup_report]
set setup_text [string trim [read $channel]]
close $channel
if {$setup_text ne ""} {
  fail constraints "[llength [split $setup_text \n]] lines in [file tail $setup_report]"
} else {
  result constraints "pass (no unconstrained endpoint, unclocked register or missing port delay)"
}

# MACROS
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    lappend macro_faults "$name is off the placement grid"
  }
  if {$x % $grid || $y % $grid} {
    lappend macro_faults "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $macros] == 0} {
  lappend macro_faults "no macro found"
}
if {[llength $macro_faults]} {
  fail macros "[join $macro_faults {; }]"
} else {
  result macros "pass ([llength $macros] fixed, inside the core, on both grids, no overlap)"
}

# LEGAL PLACEMENT
# Only a legalized stage has cells on rows, so overlaps with the macros are
# checked there.
if {$::env(CHECK_LEGAL)} {
  if {[catch {check_placement -verbose} message]} {
    fail placement $message
  } else {
    result placement "pass (legal, nothing overlaps)"
  }
}

# SUPPLY CONNECTIONS
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  fail supply_pins "[llength $open_pins] supply pins on no supply net, such as [lrange $open_pins 0 4]"
} else {
  result supply_pins "pass (every supply pin on its net)"
}

# POWER GRID
# Before legalization the grid is checked on its own, since cells are not on
# their rails yet.
set grid_args {}
if {!$::env(CHECK_LEGAL)} {
  set grid_args -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[catch {check_power_grid -net $name {*}$grid_args} message]} {
    fail grid_$name $message
  } else {
    result grid_$name "pass"
  }
}

# REPORT
set channel [open $::env(REPORT_FILE) w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {[llength $failures]} {
  puts "Design checks failed: [join $failures {, }]"
  exit 1
}
