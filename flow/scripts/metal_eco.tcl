source $::env(SCRIPTS_DIR)/load.tcl
load_design metal_start.odb metal_start.sdc
source $::env(METAL_NETS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(METAL_REPORT) w]

proc note {text} {
  puts $::report $text
  utl::info FLW 980 $text
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "The released layout has no net $name."
  }
  return $net
}

# RELEASED STATE
set released_places {}
foreach inst [$block getInsts] {
  dict set released_places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# ROUTING SETTINGS
# As in the release, with the router in incremental mode before any edit.
source $::env(PLATFORM_DIR)/fastroute.tcl
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# FREE SPARES
# A spare is free while every input sits on a tie net of its own module and
# its output is open.
proc is_free {inst} {
  set module [lindex [split [$inst getName] _] 1]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return 0
      }
      set tie_driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set tie_driver [[$other getInst] getName]
        }
      }
      if {![string match "spare_${module}_tie*" $tie_driver]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_*_tie* [$inst getName]] && [is_free $inst]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}
foreach master [lsort [dict keys $free]] {
  note "free spares $master: [llength [dict get $free $master]]"
}

# ANCHORS
# A cell of the change goes to the free spare of its kind nearest to the
# mean place of what it connects to: the drivers of the released nets that it
# reads, the readers that its output takes over, and cells of the change
# mapped in an earlier round. The first round maps the cells that touch the
# released netlist, so that a buffer between new cells follows all of them.
set ports {}
foreach {port net} $metal_bind {
  dict set ports $port $net
}
set outputs {}
foreach {port net sink pin} $metal_moves {
  dict lappend outputs $port [list $net $sink $pin]
}

proc released_points {net_name} {
  set points {}
  foreach iterm [[net_of $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend points [center [$iterm getInst]]
    }
  }
  return $points
}

set mapped {}
set settled {}
proc anchors {cell_pins} {
  set points {}
  foreach entry $cell_pins {
    lassign $entry pin net
    if {$net eq "1'b0"} {
      continue
    }
    if {[dict exists $::ports $net]} {
      lappend points {*}[released_points [dict get $::ports $net]]
    } elseif {[dict exists $::outputs $net]} {
      foreach move [dict get $::outputs $net] {
        lappend points [center [$::block findInst [lindex $move 1]]]
      }
    }
    foreach {other other_pins} [array get ::cell_pins_of] {
      if {$other in $::settled && [lsearch -index 1 -exact $other_pins $net] >= 0} {
        lappend points [center [dict get $::mapped $other]]
      }
    }
  }
  return $points
}

array set cell_pins_of {}
set cell_master {}
foreach {name master pins} $metal_cells {
  set cell_pins_of($name) $pins
  dict set cell_master $name $master
}

set waiting [dict keys $cell_master]
while {[llength $waiting]} {
  set next {}
  foreach name $waiting {
    set points [anchors $cell_pins_of($name)]
    if {![llength $points]} {
      lappend next $name
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set master [dict get $cell_master $name]
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
      utl::error FLW 982 "No free spare $master is left for $name."
    }
    set best ""
    foreach spare [dict get $free $master] {
      lassign [center $spare] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    dict set mapped $name $best
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    note [format "cell %-18s %-22s on %-20s %.1f um from its anchor" $name $master [$best getName] [expr {double($best_distance) / $::dbu}]]
  }
  if {[llength $next] == [llength $waiting]} {
    utl::error FLW 983 "No anchor for [join $next {, }]."
  }
  set settled [dict keys $mapped]
  set waiting $next
}

# A second look, with every cell of the change placed: each cell in turn
# gives its spare back and takes the free one nearest to the mean of all its
# neighbours, released and new, so that a chain of new cells draws together.
# Three rounds, in the order of the description, keep it repeatable.
proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set settled [dict keys $mapped]
for {set round 0} {$round < 3} {incr round} {
  set changes 0
  foreach name [dict keys $cell_master] {
    set master [dict get $cell_master $name]
    set own [dict get $mapped $name]
    set settled [lsearch -all -inline -not -exact [dict keys $mapped] $name]
    lassign [mean_point [anchors $cell_pins_of($name)]] x y
    set best $own
    lassign [center $own] sx sy
    set best_distance [expr {abs($sx - $x) + abs($sy - $y)}]
    foreach spare [dict get $free $master] {
      lassign [center $spare] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best ne $own} {
      dict set free $master [concat [lsearch -all -inline -not -exact [dict get $free $master] $best] [list $own]]
      dict set mapped $name $best
      incr changes
    }
  }
  note "second look, round [expr {$round + 1}]: $changes cells moved to another spare"
  if {!$changes} {
    break
  }
}
set settled [dict keys $mapped]
dict for {name inst} $mapped {
  lassign [mean_point [anchors $cell_pins_of($name)]] x y
  lassign [center $inst] sx sy
  note [format "cell %-18s %-22s on %-20s %.1f um from the mean of its neighbours" $name [dict get $cell_master $name] \
    [$inst getName] [expr {double(abs($sx - $x) + abs($sy - $y)) / $dbu}]]
}

# CONNECTIONS
# New nets take the names of the description with a prefix. Each spare pin
# leaves its tie net for its net of the change, pins tied in the description
# stay tied, and the readers of each replaced term move to its new net.
set touched {}
proc change_net {net_name} {
  if {[dict exists $::ports $net_name]} {
    return [net_of [dict get $::ports $net_name]]
  }
  set name "metal_[string map {[ _ ] {}} $net_name]"
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# The spares and their tie nets are dont-touch, which is lifted for the edit
# and set again after it.
set untouchable {}
foreach {name master pins} $metal_cells {
  set inst [dict get $mapped $name]
  $inst setDoNotTouch 0
  foreach entry $pins {
    lassign $entry pin net_name
    if {$net_name eq "1'b0"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 984 "[$inst getName] has no pin $pin."
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
      if {[$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend untouchable $old
      }
      $iterm disconnect
    }
    set net [change_net $net_name]
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $untouchable] {
  $net setDoNotTouch 1
}

set moved 0
foreach {port net_name sink pin} $metal_moves {
  set iterm [[$block findInst $sink] findITerm $pin]
  if {[[$iterm getNet] getName] ne $net_name} {
    utl::error FLW 985 "$sink/$pin is not on $net_name."
  }
  $iterm disconnect
  set net [change_net $port]
  $iterm connect $net
  dict set touched $net_name 1
  dict set touched [$net getName] 1
  incr moved
}
note "reader pins moved to new nets: $moved"

# Clock nets keep their type when a new flop joins them.
foreach {port net_name} $metal_bind {
  if {[string match *_clk $port]} {
    note "clock $port on $net_name with [llength [[net_of $net_name] getITerms]] pins"
  }
}
orfs_write_db $::env(RESULTS_DIR)/metal_1_connect.odb

# THE SAME CELLS IN THE SAME PLACES
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released_places $name]} {
    utl::error FLW 986 "$name is not in the released layout."
  }
  lassign [dict get $released_places $name] master location orient
  if {$master ne [$inst getMaster] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    utl::error FLW 987 "$name changed its cell or place."
  }
}
if {[llength [$block getInsts]] != [dict size $released_places]} {
  utl::error FLW 988 "The number of cells changed."
}

# ROUTE
# Only the touched nets lose their wires; global routing then routes them
# around the released wires, and the detailed router joins them.
foreach name [lsort [dict keys $touched]] {
  set net [net_of $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets rerouted: [dict size $touched]"
set channel [open $::env(METAL_NETS_OUT) w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/metal_2_grt.odb

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k \
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer \
    DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $flag $::env($variable)
  }
}
detailed_route {*}$route_args -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Antenna faults are reported, since a diode would be a new cell.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]
note "nets with antenna faults: $antennas"

# USED SPARES
set channel [open $::env(METAL_USED) w]
puts $channel "# cell of the change, spare, cell, x and y of its lower left corner in um, and the net on each pin"
foreach {name master pins} $metal_cells {
  set inst [dict get $mapped $name]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set joined {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      lappend joined "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
    }
  }
  puts $channel [format "%-18s %-20s %-22s %8.3f %8.3f %s" $name [$inst getName] $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $joined " "]]
}
close $channel

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
close $report
