source [file join [file dirname [info script]] read_design.tcl]

# ORIGIN RULES
# A cell of the synthesized netlist is from synthesis. Any other takes the
# first rule that matches the first saved stage holding it and the prefix
# that the tool gave its name. The repair inside timing-driven global
# placement names its cells as setup repair does, so the stage tells them
# apart.
set origins {
  {*            spare_*      "spare cells"}
  {*            sram_clock_* "SRAM clock chains"}
  {*            clkbuf_*     "clock tree"}
  {*            hold*        "hold repair"}
  {*            load_slew*   "design repair"}
  {*            max_cap*     "design repair"}
  {*            input*       "port buffers"}
  {*            output*      "port buffers"}
  {3_3_place_gp rebuffer*    "placement repair"}
  {*            rebuffer*    "setup repair"}
  {*            remap*       "setup repair"}
}
set class_order {synthesis "spare cells" "port buffers" "placement repair" "design repair" "clock tree" \
  "SRAM clock chains" "setup repair" "hold repair" unclassified}

proc is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} $master]
}

# STAGE LISTS
set stages {}
set stage_counts {}
foreach list $::env(BUFFER_LISTS) {
  set stage [file rootname [file tail $list]]
  if {![file readable $list]} {
    error "cannot read the list of $stage"
  }
  lappend stages $stage
  set channel [open $list]
  set buffers 0
  set inverters 0
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) (\S+)$} $line -> name master]} {
      error "unparsed line in the list of $stage: $line"
    }
    if {![info exists first_stage($name)]} {
      set first_stage($name) $stage
    }
    if {[is_buffer $master]} {
      incr buffers
    } else {
      incr inverters
    }
  }
  close $channel
  if {$buffers == 0} {
    error "no buffers listed for $stage"
  }
  dict set stage_counts $stage [list $buffers $inverters]
}
set netlist_stage [lindex $stages 0]

# CLASSES
set block [read_design $::env(CHECK_DESIGN)]
set final_stage [file rootname [file tail $::env(CHECK_DESIGN)]]
set dbu [$block getDbUnitsPerMicron]
set buffer_total 0
set family_total [dict create BUF 0 HB 0]
set tally [dict create]
set inverter_tally [dict create]
set first_seen [dict create]
set unclassified_names {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_buffer $master] && ![is_inverter $master]} {
    continue
  }
  set name [$inst getName]
  set stage [expr {[info exists first_stage($name)] ? $first_stage($name) : $final_stage}]
  set class unclassified
  if {$stage eq $netlist_stage} {
    set class synthesis
  } else {
    foreach rule $origins {
      lassign $rule stage_pattern name_pattern rule_class
      if {[string match $stage_pattern $stage] && [string match $name_pattern $name]} {
        set class $rule_class
        break
      }
    }
  }
  set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
  if {[is_inverter $master]} {
    dict update inverter_tally [list $class $stage] entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
      set entry [list [incr count] [expr {$sum + $area}]]
    }
    continue
  }
  set family [expr {[string match HB* $master] ? "HB" : "BUF"}]
  incr buffer_total
  dict incr family_total $family
  dict incr first_seen $stage
  set class_of($name) $class
  dict update tally [list $class $stage] entry {
    lassign [expr {[info exists entry] ? $entry : {0 0 0 0.0}}] count buf hb sum
    if {$family eq "HB"} {
      incr hb
    } else {
      incr buf
    }
    set entry [list [incr count] $buf $hb [expr {$sum + $area}]]
  }
  if {$class eq "unclassified" && [llength $unclassified_names] < 10} {
    lappend unclassified_names $name
  }
}
if {$buffer_total == 0} {
  error "no buffers in $::env(CHECK_DESIGN)"
}

proc class_rows {tally} {
  set rows {}
  foreach class $::class_order {
    foreach stage [concat $::stages [list $::final_stage]] {
      if {[dict exists $tally [list $class $stage]]} {
        lappend rows [list $class $stage {*}[dict get $tally [list $class $stage]]]
      }
    }
  }
  return $rows
}

proc class_total {class} {
  set total 0
  dict for {key entry} $::tally {
    if {[lindex $key 0] eq $class} {
      incr total [lindex $entry 0]
    }
  }
  return $total
}

# TREES
# A tree is followed up through buffers and inverters alike, because the
# scan flops have only an inverted output and setup repair buffers with
# inverter pairs. Its root is the first other cell pin or a port.
proc passes {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[is_buffer $master] || [is_inverter $master]}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock gate above a register, through buffers and inverters, or none.
proc gate_of {inst} {
  global gate_memo
  set clock [$inst findITerm CLK]
  set net [expr {$clock eq "NULL" ? "NULL" : [$clock getNet]}]
  set path {}
  set gate none
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[info exists gate_memo($key)]} {
      set gate $gate_memo($key)
      break
    }
    lappend path $key
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate [$cell getName]
      break
    }
    if {![passes $cell]} {
      break
    }
    set net [input_net $cell]
  }
  foreach key $path {
    set gate_memo($key) $gate
  }
  return $gate
}

# A root or end pin as its label, its kind and, for a register, the clock
# gate above it.
proc pin_label {inst pin} {
  set name [string map {\\ ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[regexp {^(ASYNC_)?S?DF} $master]} {
    regsub {\$_.*$} $name "" name
    return [list $name register [gate_of $inst]]
  }
  if {[$inst isBlock]} {
    return [list $name/$pin SRAM none]
  }
  if {[string match ICG* $master]} {
    return [list $name/$pin "clock gate" none]
  }
  return [list $name/$pin logic none]
}

proc root_of {net} {
  global root_memo
  set path {}
  set root {}
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq "NULL"} {
      set root {unconnected none none}
      break
    }
    set key [$net getName]
    if {[info exists root_memo($key)]} {
      set root $root_memo($key)
      break
    }
    lappend path $key
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      set root [expr {[llength $bterms] ? [list [[lindex $bterms 0] getName] port none] \
        : [list [string map {\\ ""} $key] undriven none]}]
      break
    }
    set inst [$driver getInst]
    if {![passes $inst]} {
      set root [pin_label $inst [[$driver getMTerm] getName]]
      break
    }
    set net [input_net $inst]
  }
  if {$root eq ""} {
    error "no root within 256 cells above [lindex $path 0]"
  }
  foreach key $path {
    set root_memo($key) $root
  }
  return $root
}

# Pins that a net reaches down through buffers and inverters, each as its
# pin name, label, kind and clock gate.
proc endpoints_of {net} {
  global endpoint_memo
  set key [$net getName]
  if {[info exists endpoint_memo($key)]} {
    return $endpoint_memo($key)
  }
  set found {}
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName] port none]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes $inst]} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lappend found {*}[endpoints_of $out]
      }
      continue
    }
    set pin [[$iterm getMTerm] getName]
    lappend found [list $pin {*}[pin_label $inst $pin]]
  }
  set endpoint_memo($key) $found
  return $found
}

proc bus_of {label} {
  regsub {\[[0-9]+\](/[A-Za-z0-9]+)?$} $label {\1} bus
  return $bus
}

proc add_class {dict_name key class} {
  upvar $dict_name counts
  set classes [expr {[dict exists $counts $key] ? [dict get $counts $key] : {}}]
  dict incr classes $class
  dict set counts $key $classes
}

proc class_list {classes} {
  set parts {}
  foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    lappend parts "$class $count"
  }
  return [join $parts ", "]
}

set by_root [dict create]
set by_bus [dict create]
set class_bus [dict create]
set root_kind [dict create]
set hold_paths [dict create]
set hold_ends [dict create]
set broadcast [dict create]
set broadcast_bits [dict create]
set broadcast_x {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_buffer $master]} {
    continue
  }
  set name [$inst getName]
  set class $class_of($name)
  lassign [root_of [input_net $inst]] root kind gate
  add_class by_root $root $class
  add_class by_bus [bus_of $root] $class
  dict incr class_bus [list $class [bus_of $root]]
  dict set root_kind $root $kind
  dict set root_kind [bus_of $root] $kind

  set out [output_net $inst]
  set ends [expr {$out eq "NULL" ? {} : [endpoints_of $out]}]
  if {$class eq "hold repair"} {
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
    set pins [lsort -unique [lmap end $ends {lindex $end 0}]]
    set kinds [lsort -unique [lmap end $ends {lindex $end 2}]]
    set gates [lsort -unique [lmap end $ends {lindex $end 3}]]
    if {$kinds eq "SRAM"} {
      set path "SRAM inputs"
    } elseif {$kinds ne "register" || [llength $pins] != 1 || $pins ni {D SI}} {
      set path "mixed or other pins"
    } elseif {$kind ne "register"} {
      set path "$pins, from a $kind"
    } elseif {$gates eq [list $gate]} {
      set path "$pins, same clock gate"
    } else {
      set path "$pins, other clock gate"
    }
    dict update hold_paths $path entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count sum
      set entry [list [incr count] [expr {$sum + $area}]]
    }
    foreach key [lsort -unique [lmap end $ends {list [bus_of [lindex $end 1]] [lindex $end 0]}]] {
      dict incr hold_ends $key
    }
  }

  # The broadcast registers drive the tiles' descriptor registers, and
  # their D pins come from the gather slots.
  set side ""
  if {[string match {u_gather.bcast_desc\[*} $root]} {
    set side "after the registers"
    dict set broadcast_bits $root 1
  } else {
    foreach end $ends {
      if {[string match {u_gather.bcast_desc\[*} [lindex $end 1]] && [lindex $end 0] in {D SI}} {
        set side "before the registers, [lindex $end 0]"
        break
      }
    }
  }
  if {$side ne ""} {
    add_class broadcast $side $class
    set location [$inst getLocation]
    lappend broadcast_x [list $side [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
  }
}

# SCAN LINKS
# Each SI pin with the register that shifts into it, whether both sit
# behind one clock gate, and whether hold repair padded the link.
set scan_links [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || ![regexp {^S?DF} [[$inst getMaster] getName]]} {
    continue
  }
  set net [$iterm getNet]
  set padded 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![passes [$driver getInst]]} {
      break
    }
    set cell [$driver getInst]
    if {[info exists class_of([$cell getName])] && $class_of([$cell getName]) eq "hold repair"} {
      set padded 1
    }
    set net [input_net $cell]
  }
  lassign [root_of [$iterm getNet]] root kind gate
  if {$kind ne "register"} {
    set link "from a $kind"
  } else {
    set link [expr {$gate eq [gate_of $inst] ? "same clock gate" : "other clock gate"}]
  }
  dict update scan_links $link entry {
    lassign [expr {[info exists entry] ? $entry : {0 0}}] count padded_count
    set entry [list [incr count] [expr {$padded_count + $padded}]]
  }
}

proc top_rows {counts limit} {
  set rows {}
  dict for {key classes} $counts {
    lappend rows [list $key [tcl::mathop::+ {*}[dict values $classes]] $classes]
  }
  return [lrange [lsort -integer -decreasing -index 1 $rows] 0 [expr {$limit - 1}]]
}

# LOG SUMMARIES
# The repair, port buffering, placement and tree lines of each stage's log.
set log_ids {RSZ-0026 RSZ-0027 RSZ-0028 RSZ-0032 RSZ-0034 RSZ-0035 RSZ-0036 RSZ-0037 RSZ-0038 RSZ-0040 RSZ-0046 \
  RSZ-0059 RSZ-0094 GPL-0107 GPL-1013 CTS-0010 CTS-0018}
set log_lines {}
foreach log $::env(BUFFER_LOGS) {
  if {![file readable $log]} {
    error "cannot read the log $log"
  }
  set channel [open $log]
  set chains 0
  foreach line [split [read $channel] \n] {
    if {[regexp {\[(?:INFO|WARNING) ([A-Z]+-[0-9]+)\]\s*(.*)$} $line -> id text]} {
      if {$id in $log_ids} {
        lappend log_lines [format "  %-22s %s %s" [file tail $log] $id $text]
      } elseif {$id eq "FLW-0958"} {
        incr chains
      }
    }
  }
  close $channel
  if {$chains} {
    lappend log_lines [format "  %-22s FLW-0958 %d SRAM clock pins given a chain" [file tail $log] $chains]
  }
}
if {[llength $log_lines] == 0} {
  error "no repair or tree summary in the logs"
}

# REPORT
set unclassified [class_total unclassified]
set inverter_total [tcl::mathop::+ 0 {*}[lmap {key entry} $inverter_tally {lindex $entry 0}]]
set lines [list \
  "Buffers of $final_stage by origin. Buffers are BUF and HB (delay) cells, and inverters are counted apart." \
  "A cell of $netlist_stage is from synthesis. Any other takes the first rule below that matches the first" \
  "saved stage holding it and its name. Trees are followed up through buffers and inverters to their root," \
  "a port or another cell's pin." \
  "" \
  [format "  %-14s %-14s %s" name stage origin]]
foreach rule $origins {
  lappend lines [format "  %-14s %-14s %s" [lindex $rule 1] [lindex $rule 0] [lindex $rule 2]]
}
lappend lines "" [format "%-20s %9s %11s %16s" stage buffers inverters "new, still in $final_stage"]
foreach stage $stages {
  lassign [dict get $stage_counts $stage] buffers inverters
  lappend lines [format "%-20s %9d %11d %16d" $stage $buffers $inverters \
    [expr {[dict exists $first_seen $stage] ? [dict get $first_seen $stage] : 0}]]
}
lappend lines [format "%-20s %9d %11d %16d" $final_stage $buffer_total $inverter_total \
  [expr {[dict exists $first_seen $final_stage] ? [dict get $first_seen $final_stage] : 0}]]

lappend lines "" "BUFFERS BY ORIGIN" [format "%-20s %-20s %8s %7s %7s %10s %7s" class "first stage" buffers BUF HB "area um2" share]
set area_total 0.0
foreach row [class_rows $tally] {
  lassign $row class stage count buf hb area
  set area_total [expr {$area_total + $area}]
  lappend lines [format "%-20s %-20s %8d %7d %7d %10.2f %6.1f%%" $class $stage $count $buf $hb $area \
    [expr {100.0 * $count / $buffer_total}]]
}
foreach class $class_order {
  if {[class_total $class] == 0} {
    lappend lines [format "%-20s %-20s %8d" $class "" 0]
  }
}
lappend lines [format "%-20s %-20s %8d %7d %7d %10.2f" total "" $buffer_total [dict get $family_total BUF] \
  [dict get $family_total HB] $area_total]

lappend lines "" "INVERTERS BY ORIGIN" [format "%-20s %-20s %8s %10s" class "first stage" inverters "area um2"]
foreach row [class_rows $inverter_tally] {
  lassign $row class stage count area
  lappend lines [format "%-20s %-20s %8d %10.2f" $class $stage $count $area]
}

lappend lines "" "ROOTS WITH THE MOST BUFFERS" [format "%-52s %-11s %7s  %s" root kind buffers classes]
foreach row [top_rows $by_root 15] {
  lassign $row root count classes
  lappend lines [format "%-52s %-11s %7d  %s" $root [dict get $root_kind $root] $count [class_list $classes]]
}
lappend lines "" "ROOTS BY BUS, BIT INDEX STRIPPED" [format "%-52s %-11s %7s  %s" bus kind buffers classes]
foreach row [top_rows $by_bus 15] {
  lassign $row bus count classes
  lappend lines [format "%-52s %-11s %7d  %s" $bus [dict get $root_kind $bus] $count [class_list $classes]]
}

lappend lines "" "ROOT BUSES BY CLASS" [format "%-20s %-52s %7s" class bus buffers]
foreach class $class_order {
  set rows {}
  dict for {key count} $class_bus {
    if {[lindex $key 0] eq $class} {
      lappend rows $key $count
    }
  }
  foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $rows] 0 9] {
    lappend lines [format "%-20s %-52s %7d" $class [lindex $key 1] $count]
  }
}

lappend lines "" "KEYPOINT DESCRIPTOR BROADCAST (u_gather.bcast_desc)" \
  [format "%-30s %7s %-30s  %s" buffers count "x, y range um (median x)" classes]
foreach side {"after the registers" "before the registers, D" "before the registers, SI"} {
  if {![dict exists $broadcast $side]} {
    lappend lines [format "%-30s %7d" $side 0]
    continue
  }
  set classes [dict get $broadcast $side]
  set entries [lsearch -all -inline -exact -index 0 $broadcast_x $side]
  set xs [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set ys [lsort -real [lmap entry $entries {lindex $entry 2}]]
  lappend lines [format "%-30s %7d %-30s  %s" $side [tcl::mathop::+ {*}[dict values $classes]] \
    [format "%.0f-%.0f, %.0f-%.0f (%.0f)" [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end] \
      [lindex $xs [expr {[llength $xs] / 2}]]] [class_list $classes]]
}
lappend lines [format "bits with a buffer after the register: %d of 256" [dict size $broadcast_bits]]

lappend lines "" "HOLD REPAIR BY PATH" [format "%-40s %8s %10s" "end pin, start" buffers "area um2"]
foreach {path entry} [lsort -stride 2 -index {1 0} -integer -decreasing $hold_paths] {
  lappend lines [format "%-40s %8d %10.2f" $path {*}$entry]
}
lappend lines "" [format "%-40s %8s %12s" "scan links" links "hold-padded"]
foreach link [lsort [dict keys $scan_links]] {
  lappend lines [format "%-40s %8d %12d" $link {*}[dict get $scan_links $link]]
}
lappend lines "" [format "%-52s %-4s %8s" "ends of hold chains, by bus" pin buffers]
foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $hold_ends] 0 39] {
  lappend lines [format "%-52s %-4s %8d" {*}$key $count]
}

lappend lines "" "LOG SUMMARIES" {*}$log_lines

set passed [expr {$unclassified == 0}]
lappend lines "" [format "buffers %s: %d buffers (BUF %d, HB %d), %d without an origin%s, on %s" \
  [expr {$passed ? "PASS" : "FAIL"}] $buffer_total [dict get $family_total BUF] [dict get $family_total HB] \
  $unclassified [expr {$unclassified ? " (such as [join $unclassified_names {, }])" : ""}] \
  [file tail $::env(CHECK_DESIGN)]]
set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {!$passed} {
  exit 1
}
