source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $::report $text
  utl::info FLW 970 $text
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "The released layout has no instance $name."
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# RELEASED STATE
# Every instance and the pins of every signal net, so that moved cells and
# changed nets can be found after the edit.
set released_places {}
foreach inst [$block getInsts] {
  dict set released_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set released_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set released_nets [$net getName] [net_pins $net]
}

# ROUTING SETTINGS
# The same layers and adjustments as the global route of the release, and
# the router starts in incremental mode before any edit.
source $::env(PLATFORM_DIR)/fastroute.tcl
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# FILLERS
# All fillers leave for the placement of the new cells. Those that no new
# cell overlaps come back afterwards under their own names and places.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    continue
  }
  lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
note "fillers taken out: [llength $fillers]"

# NETS OF THE CONES
# Cone nets are new and take a prefix, since the released netlist uses the
# same generated names. Boundary nets are those of the released layout.
set cone_nets {}
set iterm_net_count 0
proc cone_net {name} {
  if {![dict exists $::cone_nets $name]} {
    set net [odb::dbNet_create $::block "eco_net_[dict size $::cone_nets]"]
    dict set ::cone_nets $name $net
  }
  return [dict get $::cone_nets $name]
}

proc boundary_net {kind source pin} {
  switch $kind {
    net {
      return [cone_net $source]
    }
    port {
      set bterm [$::block findBTerm $source]
      if {$bterm eq "NULL"} {
        utl::error FLW 972 "The released layout has no port $source."
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $source]
        $bterm connect $net
      }
      return $net
    }
    inst - input {
      set iterm [[inst_of $source] findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 973 "$source has no pin $pin."
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_open_[$::iterm_net_count]"]
        incr ::iterm_net_count
        $iterm connect $net
      }
      return $net
    }
  }
  utl::error FLW 974 "Unknown boundary kind $kind."
}

# NEW CELLS
# New state elements keep their RTL names, flops as scan flops. Cone cells
# take a prefix.
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set master_name SDFH${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 975 "No master $master_name."
  }
  set inst_name [expr {$name in $eco_new ? [string map {[ \\[ ] \\]} $name] : "eco_[string trim $name _]"}]
  if {[$block findInst $inst_name] ne "NULL"} {
    utl::error FLW 976 "The released layout already has an instance $inst_name."
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  dict set new_insts $name $inst
  foreach pin $pins {
    lassign $pin pin_name kind source source_pin
    [$inst findITerm $pin_name] connect [boundary_net $kind $source $source_pin]
  }
}
note "cells created: [dict size $new_insts], [llength $eco_new] of them state elements"

# NEW INPUT PORTS
# A port that the release left unread gets an input buffer, as the others
# have, placed at its pin.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $released_nets $name] || [dict get $released_nets $name] ne [list [$bterm getName]]} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_PORT_BUFFER)] "input_eco_[dict size $port_buffers]"]
  set buffered [odb::dbNet_create $block "net_eco_[dict size $port_buffers]"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  dict set new_insts [$buffer getName] $buffer
  dict set port_buffers [$buffer getName] $bterm
  note "input buffer [$buffer getName] on [$bterm getName]"
}

# CHANGED REGISTERS
# Each changed register keeps its cell and place, and its D pin moves to the
# new cone.
set old_inputs {}
foreach root $eco_roots {
  lassign $root name pin kind source source_pin
  set iterm [[inst_of $name] findITerm $pin]
  lappend old_inputs [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [boundary_net $kind $source $source_pin]
}

# DEAD LOGIC
# Gates left without a load are removed, back through their inputs. Flops,
# clock gates, macros and cells without outputs never are.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$inst isBlock] || [$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [has_load $net]} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set pending $old_inputs
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [has_load $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![removable $inst]} {
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [[$input getNet] getName]
      }
    }
    set outputs {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs [$output getNet]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    lappend pending {*}$inputs
    break
  }
}
note "dead cells removed: [llength $removed]"
set changes [open $::env(ECO_CHANGES_OUT) w]
foreach cell $removed {
  puts $changes "removed\t[string map {\\ {}} [lindex $cell 0]]\t[lindex $cell 1]"
}
foreach name $eco_new {
  puts $changes "clock_sink\t$name\t[[[dict get $new_insts $name] getMaster] getName]"
}
close $changes

# START PLACES
# Each new cell starts at the mean of the cells it shares nets with, repeated
# until the new cells settle between their released neighbours. Clock, scan
# and wide nets are left out.
set fixed_places {}
set neighbours {}
dict for {name inst} $new_insts {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set others [$net getITerms]
    if {[llength $others] > 30} {
      continue
    }
    foreach other $others {
      set neighbour [$other getInst]
      if {$neighbour ne $inst} {
        lappend list $neighbour
      }
    }
  }
  dict set neighbours $name $list
}

set key_of {}
dict for {name inst} $new_insts {
  dict set key_of $inst $name
}
set places {}
set all_x 0
set all_y 0
set all_count 0
dict for {name inst} $new_insts {
  foreach neighbour [dict get $neighbours $name] {
    if {[dict exists $released_places [$neighbour getName]]} {
      lassign [center $neighbour] x y
      incr all_x $x
      incr all_y $y
      incr all_count
    }
  }
}
if {$all_count == 0} {
  utl::error FLW 977 "No new cell has a released neighbour."
}
dict for {name inst} $new_insts {
  dict set places $name [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
}
dict for {name bterm} $port_buffers {
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  dict set places $name [list $x $y]
}
for {set round 0} {$round < 40} {incr round} {
  dict for {name inst} $new_insts {
    if {[dict exists $port_buffers $name]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach neighbour [dict get $neighbours $name] {
      set neighbour_name [$neighbour getName]
      if {[dict exists $released_places $neighbour_name]} {
        lassign [center $neighbour] x y
      } else {
        lassign [dict get $places [dict get $key_of $neighbour]] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count > 0} {
      dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# CLOCKS AND SCAN ENABLE
# A new element hangs on the clock net of the released element nearest to
# it among those that share its clock in the patched netlist, and takes that
# element's scan enable. A flop then starts halfway between its data and
# that twin. A new clock gate takes the size and place of its twin, so that
# its flops, which start at the gate, see the latency of the twin's flops.
proc nearest {candidates place} {
  lassign $place x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [center [inst_of $candidate]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set scan_twins {}
set gate_twins {}
foreach entry $eco_clocks {
  lassign $entry name kind sources
  if {$kind ne "twin"} {
    continue
  }
  set inst [dict get $new_insts $name]
  set twin [inst_of [nearest $sources [dict get $places $name]]]
  [$inst findITerm CLK] connect [[$twin findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$twin findITerm SE] getNet]
  lassign [dict get $places $name] x y
  lassign [center $twin] tx ty
  if {[$inst findITerm SI] ne "NULL"} {
    dict set places $name [list [expr {($x + $tx) / 2}] [expr {($y + $ty) / 2}]]
    dict set scan_twins $name $twin
  } else {
    $inst swapMaster [$twin getMaster]
    dict set places $name [list $tx $ty]
    dict set gate_twins $name $twin
  }
  note "$name: clock and scan enable of [$twin getName]"
}
foreach entry $eco_clocks {
  lassign $entry name kind sources
  if {$kind ne "new"} {
    continue
  }
  set gate [dict get $new_insts $sources]
  set gate_twin [dict get $gate_twins $sources]
  set inst [dict get $new_insts $name]
  [$inst findITerm CLK] connect [[$gate findITerm GCLK] getNet]
  [$inst findITerm SE] connect [[$gate_twin findITerm SE] getNet]
  dict set places $name [dict get $places $sources]
  set flops {}
  foreach iterm [[[$gate_twin findITerm GCLK] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] ne [[$gate_twin getMaster] getName]} {
      lappend flops [[$iterm getInst] getName]
    }
  }
  if {[llength $flops] == 0} {
    utl::error FLW 978 "[$gate_twin getName] drives no flop to take the scan chain from."
  }
  dict set scan_twins $name [inst_of [nearest $flops [dict get $places $name]]]
}

# PLACEMENT
# Released cells are locked, so that the legalizer moves new cells alone.
proc legalize {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::released_places [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::released_places $name]} {
      lassign [dict get $::released_places $name] location status
      $inst setPlacementStatus $status
      if {[$inst getLocation] ne $location} {
        utl::error FLW 979 "$name moved in the legalization."
      }
    }
  }
  check_placement
}

dict for {name inst} $new_insts {
  lassign [dict get $places $name] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize

# SCAN CHAINS
# Each new flop goes into the chain just ahead of its twin, so that the link
# into it is the one that the twin had, on the same clock net.
set chain_rows {}
set chain_file [open $::env(ECO_CHAINS_IN)]
gets $chain_file header
while {[gets $chain_file line] >= 0} {
  lappend chain_rows [split $line \t]
}
close $chain_file

dict for {name twin} $scan_twins {
  set inst [dict get $new_insts $name]
  set twin_input [$twin findITerm SI]
  set link [$twin_input getNet]
  $twin_input disconnect
  [$inst findITerm SI] connect $link
  $twin_input connect [[$inst findITerm QN] getNet]
  set index [lsearch -index 3 -exact $chain_rows [string map {\\[ [ \\] ]} [$twin getName]]]
  if {$index < 0} {
    utl::error FLW 980 "[$twin getName] is on no scan chain."
  }
  lassign [lindex $chain_rows $index] chain position clock
  set chain_rows [linsert $chain_rows $index [list $chain $position $clock $name]]
  note "$name: scan chain $chain ahead of [$twin getName]"
}
set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file $header
set counts {}
foreach row $chain_rows {
  lassign $row chain position clock flop
  dict incr counts $chain
  puts $chain_file [join [list $chain [dict get $counts $chain] $clock $flop] \t]
}
close $chain_file

# TIMING OF THE NEW LOGIC
# Repair may size and buffer the new cells, the new nets and the released
# nets whose pins the edit changed. Every other released cell and net is
# held.
foreach inst [$block getInsts] {
  if {[dict exists $released_places [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $released_nets $name] && [dict get $released_nets $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
legalize
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $released_places [$inst getName]] && ![[$inst getMaster] isFiller]} {
    incr repaired
  }
}
note "new cells after repair: $repaired"

# FILLERS BACK
set rows {}
foreach inst [$block getInsts] {
  if {[dict exists $released_places [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set replaced {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set overlap 0
  if {[dict exists $rows $y]} {
    set right [expr {$x + [$master getWidth]}]
    foreach span [dict get $rows $y] {
      lassign $span low high
      if {$x < $high && $right > $low} {
        set overlap 1
        break
      }
    }
  }
  if {$overlap} {
    lappend replaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
note "fillers restored: $restored, replaced: [llength $replaced]"
set replaced_file [open $::env(ECO_FILLERS_OUT) w]
puts $replaced_file [join $replaced \n]
close $replaced_file

# CHANGED NETS
# Nets whose pins changed lose their wires, and the incremental route gives
# them new guides.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $released_nets $name] || [dict get $released_nets $name] eq [net_pins $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
note "released nets with other pins: $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# TIMING ON THE GLOBAL ROUTE
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
if {[info exists ::env(ECO_STOP)]} {
  orfs_write_db $::env(RESULTS_DIR)/eco_grt.odb
  close $report
  exit
}

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
foreach {variable flag} {dbProcessNode -db_process_node OR_SEED -or_seed OR_K -or_k \
    VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer \
    REPAIR_PDN_VIA_LAYER -repair_pdn_vias DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $flag $::env($variable)
  }
}
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# FILLERS IN THE GAPS
filler_placement $::env(ROUTE_FILL_CELLS) -prefix ECO_FILL_
check_placement
global_connect

# OPEN OUTPUTS
# An output that the patched netlist leaves unread, such as the sum of a
# full adder whose carry alone is used, gets a net of its own, as in the
# released layout.
set open_outputs 0
foreach inst [$block getInsts] {
  if {[dict exists $released_places [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block "eco_open_$iterm_net_count"]
      incr iterm_net_count
      incr open_outputs
    }
  }
}
note "open outputs given a net: $open_outputs"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
close $report
