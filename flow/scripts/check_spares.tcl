foreach name {CHECK_DESIGN SPARE_NOTE REPORT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check_spares: $name is not set"
  }
}
if {[info exists ::env(SPARE_START)] && $::env(SPARE_START) ne "" && ![file readable $::env(SPARE_START)]} {
  error "check_spares: cannot read the spare list $::env(SPARE_START)"
}
# Remove the report of an earlier run first, so that a run that stops early
# leaves none behind to be read as a pass.
file delete -force $::env(REPORT_FILE)

# TARGETS
set reach_max_um 40.0
set tie_distance_max_um 10.0
set area_share_min 0.01
set area_share_max 0.02

# A few names of a list, for a report line.
proc some {names} {
  set count [llength $names]
  if {$count <= 3} {
    return [join $names {, }]
  }
  return "[join [lrange $names 0 2] {, }] and [expr {$count - 3}] more"
}

# SPARE MIX FROM THE NOTE
# The mix is the simple table under the table directive. Columns are cut at
# the runs of its border line, as a reader of the markup does.
if {![file readable $::env(SPARE_NOTE)]} {
  error "check_spares: cannot read the spare note $::env(SPARE_NOTE)"
}
set channel [open $::env(SPARE_NOTE)]
set note_lines [split [read $channel] \n]
close $channel
set directive {.. table:: Spare mix (read by the spare check)}
set start [lsearch -exact [lmap line $note_lines {string trim $line}] $directive]
if {$start < 0} {
  error "check_spares: no '$directive' in $::env(SPARE_NOTE)"
}

set borders 0
set spans {}
set header {}
set rows {}
for {set i [expr {$start + 1}]} {$i < [llength $note_lines] && $borders < 3} {incr i} {
  set line [lindex $note_lines $i]
  if {[string trim $line] eq "" || ($borders == 0 && [string match :* [string trim $line]])} {
    continue
  }
  if {[regexp {^\s*=+(\s+=+)*\s*$} $line]} {
    if {$borders == 0} {
      set spans [regexp -all -inline -indices {=+} $line]
    }
    incr borders
    continue
  }
  if {$borders == 0} {
    error "check_spares: the spare mix table in $::env(SPARE_NOTE) has no border line: '$line'"
  }
  set fields {}
  for {set k 0} {$k < [llength $spans]} {incr k} {
    set first [lindex $spans $k 0]
    set last [expr {$k + 1 < [llength $spans] ? [lindex $spans [expr {$k + 1}] 0] - 1 : "end"}]
    lappend fields [string trim [string range $line $first $last]]
  }
  if {$borders == 1} {
    set header $fields
  } else {
    lappend rows [list [expr {$i + 1}] $fields]
  }
}
if {$borders < 3} {
  error "check_spares: the spare mix table in $::env(SPARE_NOTE) does not close"
}
if {[string tolower $header] ne [string tolower {kind cell {per module} total Vt}]} {
  error "check_spares: the spare mix table has the columns '[join $header {, }]', not 'kind, cell, per module, total, Vt'"
}

set kinds {}
set tie_kinds {}
set module_count ""
foreach row $rows {
  lassign $row number fields
  lassign $fields kind cell per_module total vt
  if {![regexp {^[a-z0-9]+$} $kind] || ![regexp {^[A-Za-z0-9_]+$} $cell] ||
      ![string is digit -strict $per_module] || ![string is digit -strict $total] ||
      $per_module == 0 || $total % $per_module || $vt ni {LVT SLVT RVT}} {
    error "check_spares: cannot parse line $number of $::env(SPARE_NOTE): '[join $fields { | }]'"
  }
  if {[dict exists $kinds $kind]} {
    error "check_spares: kind $kind is listed twice in the spare mix table"
  }
  if {$module_count eq ""} {
    set module_count [expr {$total / $per_module}]
  } elseif {$total / $per_module != $module_count} {
    error "check_spares: kind $kind has $total in all and $per_module per module, which is not $module_count modules"
  }
  dict set kinds $kind [dict create cell $cell per_module $per_module total $total vt $vt]
  if {[string match TIE* $cell]} {
    lappend tie_kinds $kind
  }
}
if {[dict size $kinds] == 0 || [llength $tie_kinds] == 0} {
  error "check_spares: the spare mix table lists no spare or no tie cell"
}

# DESIGN
if {![file readable $::env(CHECK_DESIGN)]} {
  error "check_spares: cannot read $::env(CHECK_DESIGN)"
}
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# USED SPARES
# A change made in metal lists the spares that it took: cell of the change,
# spare, cell, x and y in um, and the net on each pin. Those are judged apart,
# and the walks of the chains item stop at them.
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {![file readable $::env(SPARE_USED)]} {
    error "check_spares: cannot read the list of used spares $::env(SPARE_USED)"
  }
  set channel [open $::env(SPARE_USED)]
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 5 || ![string match spare_* [lindex $fields 1]]} {
      error "check_spares: cannot parse line $number of $::env(SPARE_USED): '$line'"
    }
    dict set used [lindex $fields 1] [lindex $fields 0]
  }
  close $channel
  if {[dict size $used] == 0} {
    error "check_spares: $::env(SPARE_USED) lists no spare"
  }
}

# CELLS
# A spare module is its spares and its own tie cells. Fillers, taps and
# decaps are no standard cells of the area, and neither they nor the modules
# count as the function.
set spares {}
set ties {}
set unknown {}
set function_cells {}
set cell_area 0.0
set spare_area 0.0
set tie_area 0.0
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set core [expr {![$master isBlock] && ($type eq "CORE" || [string match CORE_* $type])}]
  set excluded [expr {[string match FILLER* $cell] || [string match TAPCELL* $cell] || [string match DECAP* $cell] ||
    $type in {CORE_SPACER CORE_WELLTAP}}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$core && !$excluded} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^spare_([0-9]{2})_([a-z0-9]+)_([0-9]+)$} $name -> module kind index] && [dict exists $kinds $kind]} {
    scan $module %d module
    dict lappend found $kind [list $inst $module]
    if {$kind in $tie_kinds} {
      lappend ties $inst
      set tie_area [expr {$tie_area + $area}]
    } else {
      lappend spares $inst
      set spare_area [expr {$spare_area + $area}]
    }
    set module_of($name) $module
    continue
  }
  if {[string match spare_* $name]} {
    lappend unknown $name
    continue
  }
  if {$core && !$excluded} {
    set box [$inst getBBox]
    lappend function_cells [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $name
  }
}
if {[llength $function_cells] == 0} {
  error "check_spares: no standard cell of the function in $::env(CHECK_DESIGN)"
}

# An item passes when it has no fault. Its faults are listed after the
# table of kinds.
# LISTED MISSES
# A miss that the pending list names (PENDING_NAME:CHECK:ITEM, the item being
# the figure's name with its commas and spaces as underscores) is reported
# as pending and does not fail the check.
proc pending_items {check} {
  set items {}
  if {![info exists ::env(PENDING_FILE)] || ![info exists ::env(PENDING_NAME)]} {
    return $items
  }
  if {![file readable $::env(PENDING_FILE)]} {
    error "cannot read the pending list $::env(PENDING_FILE)"
  }
  set prefix "$::env(PENDING_NAME):$check:"
  set channel [open $::env(PENDING_FILE)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)} $line -> key] && [string first $prefix $key] == 0} {
      lappend items [string range $key [string length $prefix] end]
    }
  }
  close $channel
  return $items
}
proc item_key {name} {
  return [string map {", " _ " " _ "/" _} $name]
}

set failures {}
set listed_misses {}
set pending [pending_items spares]
set lines {}
set details {}
proc item {name figure bound faults} {
  global lines failures details listed_misses pending
  set is_listed [expr {[llength $faults] && [item_key $name] in $pending}]
  lappend lines [format "%-8s %-100s %-34s %s" $name $figure $bound [expr {[llength $faults] == 0 ? "pass" : $is_listed ? "FAIL, pending" : "FAIL"}]]
  if {$is_listed} {
    lappend listed_misses $name
  } elseif {[llength $faults]} {
    lappend failures $name
  }
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] {
      lappend details [format "%-8s %s" $name $fault]
    }
    if {[llength $faults] > 50} {
      lappend details [format "%-8s and %d more" $name [expr {[llength $faults] - 50}]]
    }
  }
}

# COUNTS
set count_faults {}
set modules [dict create]
foreach kind [dict keys $kinds] {
  set cell [dict get $kinds $kind cell]
  set per_module [dict get $kinds $kind per_module]
  set total [dict get $kinds $kind total]
  set entries [expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}]
  set wrong {}
  set per [dict create]
  foreach entry $entries {
    lassign $entry inst module
    dict set modules $module 1
    dict incr per $module
    if {[[$inst getMaster] getName] ne $cell} {
      lappend wrong "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
  set short {}
  for {set m 0} {$m < $module_count} {incr m} {
    if {![dict exists $per $m] || [dict get $per $m] != $per_module} {
      lappend short [format %02d $m]
    }
  }
  dict set kinds $kind found [llength $entries]
  if {[llength $entries] != $total} {
    lappend count_faults "$kind [llength $entries] of $total"
  }
  foreach name $wrong {
    lappend count_faults "$name, not $cell"
  }
  foreach module $short {
    lappend count_faults "$kind not $per_module in module $module"
  }
  if {![regexp {_(SL|L|R)$} $cell -> suffix] || [dict get {SL SLVT L LVT R RVT} $suffix] ne [dict get $kinds $kind vt]} {
    lappend count_faults "note: $cell is not [dict get $kinds $kind vt]"
  }
}
set outside [lmap module [dict keys $modules] {expr {$module >= $module_count ? [format %02d $module] : [continue]}}]
foreach module $outside {
  lappend count_faults "module $module beyond the $module_count of the note"
}
if {[dict size $modules] != $module_count} {
  lappend count_faults "[dict size $modules] modules, not $module_count"
}
foreach name $unknown {
  lappend count_faults "$name of no kind in the note"
}
item counts "[llength $spares] spares and [llength $ties] tie cells in [dict size $modules] modules, faults [llength $count_faults]" \
  "note: [dict size $kinds] kinds, $module_count modules" $count_faults

# AREA
set module_area [expr {$spare_area + $tie_area}]
set module_share [expr {$module_area / $cell_area}]
set spare_share [expr {$spare_area / $cell_area}]
set area_faults {}
if {$module_share < $area_share_min || $module_share > $area_share_max} {
  lappend area_faults [format "modules are %.2f%% of the standard-cell area" [expr {100 * $module_share}]]
}
item area [format "modules %.2f um2 (spares %.2f um2, %.2f%%) of %.2f um2 standard cells: %.2f%%" \
    $module_area $spare_area [expr {100 * $spare_share}] $cell_area [expr {100 * $module_share}]] \
  [format "modules %.0f%% to %.0f%%" [expr {100 * $area_share_min}] [expr {100 * $area_share_max}]] $area_faults

# REACH
# Only spares within the reach in x can be within it at all, so each cell
# tries the spares listed for its slice of the core. A cell with none in
# reach is measured against every spare of the kind, for the report.
proc farthest_cell {cells centres reach} {
  set slice $reach
  set candidates [dict create]
  foreach {x y} $centres {
    set first [expr {int(floor(($x - $reach) / $slice)) - 1}]
    set last [expr {int(floor(($x + $reach) / $slice)) + 1}]
    for {set s $first} {$s <= $last} {incr s} {
      dict lappend candidates $s $x $y
    }
  }
  set worst -1.0
  set worst_cell ""
  foreach {x y name} $cells {
    set s [expr {int(floor($x / $slice))}]
    set near [expr {[dict exists $candidates $s] ? [dict get $candidates $s] : {}}]
    set best Inf
    foreach {sx sy} $near {
      set d [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$d < $best} {
        set best $d
      }
    }
    if {$best > $reach} {
      foreach {sx sy} $centres {
        set d [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$d < $best} {
          set best $d
        }
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell $name
    }
  }
  return [list $worst $worst_cell]
}

set reach [expr {$reach_max_um * $dbu}]
set reach_faults {}
set worst_all 0.0
foreach kind [dict keys $kinds] {
  if {$kind in $tie_kinds} {
    continue
  }
  set centres {}
  foreach entry [expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}] {
    if {[dict exists $used [[lindex $entry 0] getName]]} {
      continue
    }
    set box [[lindex $entry 0] getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {[llength $centres] == 0} {
    dict set kinds $kind reach [list Inf "(no spare)"]
    lappend reach_faults "no $kind spare"
    continue
  }
  lassign [farthest_cell $function_cells $centres $reach] worst cell
  dict set kinds $kind reach [list [expr {$worst / $dbu}] $cell]
  if {$worst > $reach} {
    lappend reach_faults [format "%s %.1f um from the nearest %s spare" $cell [expr {$worst / $dbu}] $kind]
  }
  set worst_all [expr {max($worst_all, $worst / $dbu)}]
}
item reach [format "%d cells of the function, farthest %.1f um from the nearest %sspare of a kind, kinds beyond %d" \
    [expr {[llength $function_cells] / 3}] $worst_all [expr {[dict size $used] ? "unused " : ""}] [llength $reach_faults]] \
  [format "at most %.0f um, centres, Manhattan" $reach_max_um] $reach_faults

# TIES
# Each spare input, and each tie cell of a module, is judged by its net: the
# net must be driven by one tie cell of the module and load spares of that
# module alone.
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc centre_distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  return [expr {(abs([$a xMin] + [$a xMax] - [$b xMin] - [$b xMax]) + abs([$a yMin] + [$a yMax] - [$b yMin] - [$b yMax])) / 2.0}]
}

set tie_faults {}
set tie_nets [dict create]
set spare_inputs 0
set worst_tie 0.0
proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach inst $spares {
  set is_used [dict exists $used [$inst getName]]
  foreach iterm [signal_pins $inst INPUT] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$is_used && $net ne "NULL" && ![is_tie_net $net]} {
      continue
    }
    incr spare_inputs
    if {$net eq "NULL"} {
      lappend tie_faults "$pin open"
      continue
    }
    dict lappend tie_nets [$net getName] $pin
  }
}
foreach inst $ties {
  foreach iterm [signal_pins $inst {OUTPUT INOUT}] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $tie_nets [$net getName]]} {
      dict set tie_nets [$net getName] {}
    }
  }
}
foreach net_name [dict keys $tie_nets] {
  set net [$block findNet $net_name]
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set type [[$iterm getMTerm] getIoType]
    if {$type eq "OUTPUT"} {
      lappend drivers $iterm
    } elseif {$type eq "INPUT"} {
      lappend loads $iterm
    } else {
      lappend tie_faults "$net_name holds [[$iterm getInst] getName]/[[$iterm getMTerm] getName], of direction $type"
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend tie_faults "$net_name reaches port [[lindex [$net getBTerms] 0] getName]"
  }
  if {[llength $drivers] != 1} {
    foreach pin [dict get $tie_nets $net_name] {
      lappend tie_faults "$pin is on $net_name, which has [llength $drivers] drivers"
    }
    continue
  }
  set tie [[lindex $drivers 0] getInst]
  set tie_name [$tie getName]
  if {![info exists module_of($tie_name)] || $tie ni $ties} {
    foreach pin [dict get $tie_nets $net_name] {
      lappend tie_faults "$pin is on $net_name, driven by $tie_name ([[$tie getMaster] getName]), no tie cell of a module"
    }
    continue
  }
  set module $module_of($tie_name)
  foreach load $loads {
    set inst [$load getInst]
    set name [$inst getName]
    set pin "$name/[[$load getMTerm] getName]"
    if {![info exists module_of($name)] || $inst in $ties} {
      lappend tie_faults "$tie_name drives $pin of the function over $net_name"
      continue
    }
    if {$module_of($name) != $module} {
      lappend tie_faults "$pin is tied by $tie_name of another module"
    }
    set distance [expr {[centre_distance $tie $inst] / $dbu}]
    set worst_tie [expr {max($worst_tie, $distance)}]
    if {$distance > $tie_distance_max_um} {
      lappend tie_faults [format "%s is %.1f um from %s" $pin $distance $tie_name]
    }
  }
}
item ties [format "%d spare inputs on %d nets of %d tie cells, farthest load %.1f um, faults %d" \
    $spare_inputs [dict size $tie_nets] [llength $ties] $worst_tie [llength $tie_faults]] \
  [format "own module, within %.0f um" $tie_distance_max_um] $tie_faults

# OUTPUTS
set outputs 0
set driven {}
foreach inst $spares {
  if {[dict exists $used [$inst getName]]} {
    continue
  }
  foreach iterm [signal_pins $inst {OUTPUT INOUT}] {
    incr outputs
    if {[$iterm getNet] ne "NULL"} {
      lappend driven "[$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
    }
  }
}
item outputs "$outputs [expr {[dict size $used] ? "unused " : ""}]spare outputs, on a net [llength $driven]" "none on a net" $driven

# CHAINS
# From each pin of a spare flop the walk goes through the cells of the
# modules as signals do, inputs to outputs and outputs to inputs, and stops
# at the first port or cell of the function.
set flops {}
set scan_flops {}
set used_flops 0
foreach inst $spares {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell]} {
    lappend scan_flops "[$inst getName] is a scan flop ($cell)"
  }
  set clocked [regexp {^(ASYNC_)?S?DF} $cell]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked && ![dict exists $used [$inst getName]]} {
    lappend flops $inst
  }
  if {$clocked && [dict exists $used [$inst getName]]} {
    incr used_flops
  }
}
set noted_flops 0
dict for {kind entry} $kinds {
  if {[regexp {^(ASYNC_)?S?DF} [dict get $entry cell]]} {
    incr noted_flops [dict get $entry total]
  }
}
set chain_faults {}
set reaching {}
foreach flop $flops {
  set queue {}
  foreach iterm [signal_pins $flop {INPUT OUTPUT INOUT}] {
    if {[$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen [dict create]
  set contacts {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend contacts "port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $used [$inst getName]]} {
        continue
      }
      if {![info exists module_of([$inst getName])]} {
        lappend contacts "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        continue
      }
      set across [expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? {OUTPUT INOUT} : {INPUT INOUT}}]
      foreach next [signal_pins $inst $across] {
        if {[$next getNet] ne "NULL"} {
          lappend queue [$next getNet]
        }
      }
    }
  }
  if {[llength $contacts]} {
    lappend reaching $flop
    lappend chain_faults "[$flop getName] reaches [some $contacts]"
  }
}
if {[llength $flops] + $used_flops < $noted_flops} {
  lappend chain_faults "[llength $flops] spare flops found, the note has $noted_flops"
}
item chains "[llength $flops] [expr {$used_flops ? "unused " : ""}]spare flops, scan flops [llength $scan_flops], reaching a port or the function [llength $reaching]" \
  "no scan flop, none reaches out" [concat $scan_flops $chain_faults]

# USED
# Each listed spare must exist and be a spare, reach the function through
# its output and through at least one input, and every spare that does so
# must be listed.
if {[dict size $used]} {
  set used_faults {}
  set used_lines {}
  foreach name [dict keys $used] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![info exists module_of($name)] || $inst in $ties} {
      lappend used_faults "$name is listed as used but is no spare"
      continue
    }
    set joined {}
    set function_inputs 0
    set output_net ""
    foreach iterm [signal_pins $inst {INPUT OUTPUT INOUT}] {
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
      lappend joined "[[$iterm getMTerm] getName]=$net_name"
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && $net ne "NULL" && ![is_tie_net $net]} {
        incr function_inputs
      }
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        set output_net $net
      }
    }
    if {$output_net eq "NULL" || $output_net eq ""} {
      lappend used_faults "$name has its output open"
    }
    if {$function_inputs == 0} {
      lappend used_faults "$name has every input tied"
    }
    set box [$inst getBBox]
    lappend used_lines [format "%-20s %-18s %-8s %8.3f %8.3f  %s" $name [dict get $used $name] \
      [lindex [regexp -inline {^spare_[0-9]+_([a-z0-9]+)_} $name] 1] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [join $joined " "]]
  }
  foreach inst $spares {
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    foreach iterm [signal_pins $inst {OUTPUT INOUT}] {
      if {[$iterm getNet] ne "NULL"} {
        lappend used_faults "[$inst getName] drives [[$iterm getNet] getName] but is not listed as used"
      }
    }
  }
  item used "[dict size $used] spares of [file tail $::env(SPARE_USED)], faults [llength $used_faults]" \
    "listed, joined in and out" $used_faults
}

# FIXED
set loose {}
foreach inst [concat $spares $ties] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
    lappend loose "[$inst getName] is [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? "" : ", not dont-touch"}]"
  }
}
item fixed "[llength $spares] spares and [llength $ties] tie cells, not fixed or not dont-touch [llength $loose]" \
  "FIRM or LOCKED, dont-touch" $loose

# START
# The list of an earlier stage: instance, kind, cell, Vt, x and y in um,
# orientation, module.
if {[info exists ::env(SPARE_START)] && $::env(SPARE_START) ne ""} {
  set channel [open $::env(SPARE_START)]
  set list_lines [split [read $channel] \n]
  close $channel
  set start_faults {}
  set listed [dict create]
  set number 0
  foreach line $list_lines {
    incr number
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 4]] || ![string is double -strict [lindex $fields 5]]} {
      lappend start_faults "line $number of the list not read"
      continue
    }
    dict set listed [lindex $fields 0] [lrange $fields 2 6]
  }
  set changed {}
  foreach inst [concat $spares $ties] {
    set name [$inst getName]
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$inst getOrient] \
      [format %.3f [expr {[$box xMin] / $dbu}]] [format %.3f [expr {[$box yMin] / $dbu}]]]
    if {![dict exists $listed $name]} {
      lappend changed "$name is not in the list"
      continue
    }
    lassign [dict get $listed $name] cell vt x y orient
    set then [list $cell $orient [format %.3f $x] [format %.3f $y]]
    if {$now ne $then} {
      lappend changed "$name was [join $then /], is [join $now /]"
    }
    dict unset listed $name
  }
  foreach name [dict keys $listed] {
    lappend changed "$name is gone"
  }
  foreach name $unknown {
    lappend changed "$name is of no kind"
  }
  set start_faults [concat $start_faults $changed]
  item start "[expr {[llength $spares] + [llength $ties]}] cells against [file tail $::env(SPARE_START)], changes [llength $start_faults]" \
    "same cell, place and orientation" $start_faults
} else {
  lappend lines [format "%-8s %-100s %-34s %s" start "not checked, no start list given" "" "-"]
}

# KINDS
lappend lines "" [format "%-8s %-22s %10s %6s %6s %10s  %s" kind cell "per module" total found "reach um" "farthest cell"]
foreach kind [dict keys $kinds] {
  set reach_text [expr {[dict exists $kinds $kind reach] ? [format "%10.1f  %s" {*}[dict get $kinds $kind reach]] : [format "%10s" -]}]
  lappend lines [format "%-8s %-22s %10d %6d %6d %s" $kind [dict get $kinds $kind cell] [dict get $kinds $kind per_module] \
    [dict get $kinds $kind total] [dict get $kinds $kind found] $reach_text]
}

if {[dict size $used]} {
  lappend lines "" [format "%-20s %-18s %-8s %8s %8s  %s" "used spare" "cell of the change" kind "x um" "y um" "pin=net"] {*}$used_lines
}

# FAULTS
if {[llength $details]} {
  lappend lines "" "faults" {*}$details
}

# REPORT
lappend lines "" [expr {[llength $failures] ? "spares FAIL: [join $failures {, }]" : [llength $listed_misses] ? "spares OPEN: [join $listed_misses {, }] on the pending list" : "spares PASS"}]
set channel [open $::env(REPORT_FILE) w]
puts $channel "spare check of [file tail $::env(CHECK_DESIGN)] against [file tail $::env(SPARE_NOTE)]"
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
