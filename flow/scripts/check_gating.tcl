source [file join [file dirname [info script]] read_design.tcl]
source [file join [file dirname [info script]] scan_common.tcl]
set block [read_design $::env(CHECK_DESIGN)]

# TARGET
set gated_share_min 0.90

# The first clock gate upstream of a net, through buffers and inverters, or
# an empty string when the net is reached from a port or other logic first.
proc gate_above {net} {
  global gate_above_net
  set start [$net getName]
  if {[info exists gate_above_net($start)]} {
    return $gate_above_net($start)
  }
  set gate ""
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
      break
    }
    set input [single_input $inst]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  set gate_above_net($start) $gate
  return $gate
}

# An enable tied to a constant makes the gate a delay element only.
proc tied_enable {gate} {
  set net [[$gate findITerm ENA] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# FLOPS
set flops 0
set gated 0
set tied 0
set ungated [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(ASYNC_)?S?DF} [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set clock [$inst findITerm CLK]
  set gate [expr {$clock eq "NULL" || [$clock getNet] eq "NULL" ? "" : [gate_above [$clock getNet]]}]
  if {$gate ne ""} {
    incr gated
    if {[tied_enable $gate]} {
      incr tied
    }
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set prefix [expr {[string first . $name] < 0 ? "(top)" : [string range $name 0 [expr {[string last . $name] - 1}]]}]
  dict incr ungated $prefix
}
if {$flops == 0} {
  error "no flops found in $::env(CHECK_DESIGN)"
}

# REPORT
set share [expr {double($gated) / $flops}]
set passed [expr {$share >= $gated_share_min}]
set lines [list [format "flops %d, behind a clock gate %d, of which %d behind a gate with a tied enable" $flops $gated $tied]]
lappend lines "" [format "%-60s %s" "ungated flops by module" count]
foreach {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
  lappend lines [format "%-60s %d" $prefix $count]
}
lappend lines "" [format "gating %s: %.1f%% of flops behind a clock gate (at least %.0f%%), %d ungated, on %s" \
  [expr {$passed ? "PASS" : "FAIL"}] [expr {100 * $share}] [expr {100 * $gated_share_min}] [expr {$flops - $gated}] \
  [file tail $::env(CHECK_DESIGN)]]
set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {!$passed} {
  exit 1
}
