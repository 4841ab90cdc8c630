# LIMITS
set idle_ratio_max     0.15
set quarter_ratio_max  0.40
set constant_budget_mw 1.13    ;# 0.2 x full - idle, from the routed figures of run 10
set supply_volts       0.70     ;# typical corner of the cell libraries
set windows            {full idle quarter}
set annotated_min      0.95

# GOALS
# A release can also bound the figures themselves, as pairs of figure and
# greatest value: full, idle or quarter in mW, idle_ratio or quarter_ratio.
set power_goals        {}

# LIBRARIES
# Power is taken at the typical corner. The slow corner is there only
# because the constraints name a slow cell as the driver of the inputs. The
# SRAMs have one view, which serves both.
define_corners typical slow
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $lib
}
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}

# DESIGN
# POWER_NETLIST names a netlist to price in place of the stage's database,
# with the project's constraints and no wires, and POWER_STAGE then only
# labels the report.
set stage $::env(POWER_STAGE)
set netlist [expr {[info exists ::env(POWER_NETLIST)] ? $::env(POWER_NETLIST) : ""}]
if {$netlist ne ""} {
  source [file join [file dirname [info script]] read_design.tcl]
  read_design $netlist
  read_sdc $::env(SDC_FILE)
} else {
  read_db $::env(RESULTS_DIR)/$stage.odb
  read_sdc $::env(RESULTS_DIR)/$stage.sdc
}
set_case_analysis 0 [get_ports scan_en]
set_cmd_units -time ns -capacitance fF

# PARASITICS
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/$stage.spef
if {$netlist ne ""} {
  set parasitics "none"
} elseif {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Text of a report, through a file, since reports print and return nothing.
proc report_text {args} {
  set file [file join [file dirname $::env(REPORT_FILE)] report.tmp]
  {*}$args > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

proc power_row {text group} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    error "no $group row in the power report"
  }
  return [lmap value [list $internal $switching $leakage $total] {expr {$value * 1e3}}]
}

# CLOCK PORT NETS
# Before the clock tree is built, the clock ports drive the gates and the
# free-running flops directly, and a port's net belongs to no cell, so its
# switching is added here. Once a tree is built it drives one buffer.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source] [get_property $clock period]
  }
}
set clock_port_mw 0.0
foreach {port period_ns} $clock_ports {
  set text [report_text report_net -corner typical -digits 4 $port]
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> femtofarads]} {
    regexp {Total capacitance: ([0-9.]+)} $text -> femtofarads
  }
  set clock_port_mw [expr {$clock_port_mw + $femtofarads * 1e-15 * $supply_volts ** 2 / ($period_ns * 1e-9) * 1e3}]
}

# WINDOWS
set report_dir [file dirname $::env(REPORT_FILE)]
set lines [list "stage $stage, parasitics $parasitics, typical corner, milliwatts"]
lappend lines [format "%-8s %9s %9s %9s %9s %9s %9s %9s %9s" window internal switching leakage cells \
  clock_port total macros annotated]
foreach window $windows {
  read_saif -scope egilsay_fm_tb/dut [file join $::env(SAIF_DIR) $window.saif]
  set annotation [report_text report_activity_annotation]
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    error "no activity read for the $window window"
  }
  set share($window) [expr {double($annotated) / ($annotated + $missing)}]

  set text [report_text report_power -corner typical -digits 5]
  lassign [power_row $text Total] internal switching leakage total
  lassign [power_row $text Macro] macro_internal macro_switching macro_leakage macros
  set cells [expr {$total - $macros}]
  set power($window) [expr {$cells + $clock_port_mw}]
  lappend lines [format "%-8s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f %9.2f %8.1f%%" $window \
    [expr {$internal - $macro_internal}] [expr {$switching - $macro_switching}] [expr {$leakage - $macro_leakage}] \
    $cells $clock_port_mw $power($window) $macros [expr {100 * $share($window)}]]

  report_power -corner typical -instances [get_cells *] -digits 5 > [file join $report_dir instances_$window.txt]
}
lappend lines "Macro figures rest on the typical-only SRAM views and are estimates."

# FIGURES
set idle_ratio [expr {$power(idle) / $power(full)}]
set quarter_ratio [expr {$power(quarter) / $power(full)}]
set constant_mw [expr {($power(quarter) - $power(idle) - 0.25 * ($power(full) - $power(idle))) / 0.75}]
set results {}
lappend results [list "idle / full" [format "%.1f%%" [expr {100 * $idle_ratio}]] \
  [format "at most %.0f%%" [expr {100 * $idle_ratio_max}]] [expr {$idle_ratio <= $idle_ratio_max}]]
lappend results [list "quarter / full" [format "%.1f%%" [expr {100 * $quarter_ratio}]] \
  [format "at most %.0f%%" [expr {100 * $quarter_ratio_max}]] [expr {$quarter_ratio <= $quarter_ratio_max}]]
lappend results [list "constant match power" [format "%.3f mW" $constant_mw] \
  [format "at most %.2f mW" $constant_budget_mw] [expr {$constant_mw <= $constant_budget_mw}]]
foreach goal $power_goals {
  lassign $goal figure bound
  switch -- $figure {
    full - idle - quarter {
      lappend results [list "$figure, goal" [format "%.3f mW" $power($figure)] \
        [format "at most %.3f mW" $bound] [expr {$power($figure) <= $bound}]]
    }
    idle_ratio - quarter_ratio {
      set value [set $figure]
      lappend results [list "[lindex [split $figure _] 0] / full, goal" [format "%.1f%%" [expr {100 * $value}]] \
        [format "at most %.1f%%" [expr {100 * $bound}]] [expr {$value <= $bound}]]
    }
    default {
      error "unknown power goal $figure"
    }
  }
}
foreach window $windows {
  lappend results [list "annotated pins, $window" [format "%.1f%%" [expr {100 * $share($window)}]] \
    [format "at least %.0f%%" [expr {100 * $annotated_min}]] [expr {$share($window) >= $annotated_min}]]
}
lappend lines "" [format "%-24s %-12s %-16s %s" figure value limit result]
set failed {}
foreach result $results {
  lassign $result name value limit passed
  lappend lines [format "%-24s %-12s %-16s %s" $name $value $limit [expr {$passed ? "pass" : "FAIL"}]]
  if {!$passed} {
    lappend failed $name
  }
}

# POWER BY INSTANCE PREFIX
# Standard cells only, grouped by the module path of their names (at most
# three levels), to show what the idle floor and the constant match power are
# made of. Synthesis leaves combinational cells with generated names at the
# top, and the layout adds its buffers there. The names keep the escapes of
# the database, so each line is split by hand.
proc prefix_power {file} {
  set block [ord::get_db_block]
  set channel [open $file]
  set groups [dict create]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> watts name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isBlock]} {
      continue
    }
    set parts [split [string map {\\ ""} $name] .]
    if {[llength $parts] > 1} {
      set prefix [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .]
    } elseif {[regexp {^_\d+_$} $name]} {
      set prefix "(synthesized logic)"
    } else {
      set prefix "(layout buffers)"
    }
    if {![dict exists $groups $prefix]} {
      dict set groups $prefix 0.0
    }
    dict set groups $prefix [expr {[dict get $groups $prefix] + $watts * 1e3}]
  }
  close $channel
  return $groups
}

foreach window $windows {
  set groups($window) [prefix_power [file join $report_dir instances_$window.txt]]
}
set rows {}
foreach prefix [dict keys $groups(idle)] {
  set values {}
  foreach window $windows {
    lappend values [expr {[dict exists $groups($window) $prefix] ? [dict get $groups($window) $prefix] : 0.0}]
  }
  lassign $values full idle quarter
  lappend rows [list $prefix $full $idle $quarter [expr {($quarter - $idle - 0.25 * ($full - $idle)) / 0.75}]]
}
lappend rows [list "(clock port nets)" $clock_port_mw $clock_port_mw $clock_port_mw 0.0]
foreach {title column} {"highest idle power" 2 "highest constant match power" 4} {
  lappend lines "" [format "%-36s %9s %9s %9s %9s" "$title, mW" full idle quarter constant]
  foreach row [lrange [lsort -real -decreasing -index $column $rows] 0 14] {
    lappend lines [format "%-36s %9.4f %9.4f %9.4f %9.4f" {*}$row]
  }
}

lappend lines "" [format "power_%s %s: full %.3f mW, idle %.3f mW (%.1f%%), quarter %.3f mW (%.1f%%), constant %.3f mW" \
  $stage [expr {[llength $failed] ? "FAIL" : "PASS"}] $power(full) $power(idle) [expr {100 * $idle_ratio}] \
  $power(quarter) [expr {100 * $quarter_ratio}] $constant_mw]
set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failed]} {
  exit 1
}
