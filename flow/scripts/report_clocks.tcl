source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] read_parasitics.tcl]
source [file join [file dirname [info script]] sram_clocks.tcl]
load_design $::env(CHECK_STAGE).odb $::env(CHECK_STAGE).sdc
set_propagated_clock [all_clocks]

set parasitics $::env(PARASITICS)
read_parasitics $parasitics

# TARGETS
set insertion_target 300.0
set port_skew_limit  $::env(CLOCK_SKEW_TARGET)
set sram_lead_range  [list [expr {$::env(SRAM_CLOCK_LEAD) - 10}] [expr {$::env(SRAM_CLOCK_LEAD) + 10}]]
set corners          {slow fast}

set block [ord::get_db_block]
set failures {}
set lines {}

proc inst_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# REGISTER LATENCIES
# Rising latency at each register clock pin, midway between early and late,
# as sign-off takes it. Clock gates and macros are no registers here.
set latency {}
set clock_of {}
foreach clock {clk hclk} {
  foreach corner $corners {
    dict set latency $clock $corner {}
  }
}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] eq "NULL"} {
    lappend failures "[$inst getName] has no clock"
    continue
  }
  set pin [inst_pin $iterm]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  dict set clock_of [$inst getName] $clock
  foreach corner $corners {
    set value [rise_latency $pin $corner]
    if {$value eq ""} {
      lappend failures "[$inst getName] gets no rising edge at $corner"
      continue
    }
    dict set latency $clock $corner [$inst getName] $value
  }
}

lappend lines [format "Insertion delay at the registers (ps, target about %.0f at slow)" $insertion_target] \
  [format "  %-6s %-6s %7s %8s %8s %8s %8s" clock corner count min mean max spread]
set means {}
foreach clock {clk hclk} {
  foreach corner $corners {
    set values [dict values [dict get $latency $clock $corner]]
    if {[llength $values] == 0} {
      lappend failures "no register of $clock is timed at $corner"
      continue
    }
    lassign [stats $values] low mean high
    dict set means $clock $corner $mean
    lappend lines [format "  %-6s %-6s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $values] \
      $low $mean $high [expr {$high - $low}]]
  }
}

# SRAM CLOCK PINS
lappend lines "" [format "SRAM clock pins (lead over the clk register mean, %.0f to %.0f ps at slow)" {*}$sram_lead_range] \
  [format "  %-48s %-18s %9s %7s %9s %7s" pin driver slow lead fast lead]
foreach iterm [sram_clock_pins] {
  set pin [inst_pin $iterm]
  set driver [[$iterm getNet] getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  set row [format "  %-48s %-18s" [string map {\\ ""} [get_full_name $pin]] $driver_name]
  set outside 0
  foreach corner $corners {
    set value [rise_latency $pin $corner]
    if {$value eq ""} {
      lappend failures "[get_full_name $pin] gets no rising edge at $corner"
      append row [format " %9s %7s" - -]
      continue
    }
    set lead [expr {[dict get $means clk $corner] - $value}]
    append row [format " %9.1f %7.1f" $value $lead]
    if {$corner eq "slow"} {
      set outside [expr {$lead < [lindex $sram_lead_range 0] || $lead > [lindex $sram_lead_range 1]}]
    }
  }
  if {$outside} {
    append row "  outside"
  }
  lappend lines $row
}

# PORT GROUPS
# Registers on the paths of each port group: those that an input reaches
# through logic, and those that reach an output. Sign-off holds them within
# 30 ps of the mean of their clock's registers.
proc forward_registers {net} {
  set found {}
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
        continue
      }
      if {[$inst isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $found]
}

proc backward_registers {net} {
  set found {}
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      dict set found [$inst getName] 1
      continue
    }
    if {[$inst isBlock]} {
      continue
    }
    foreach input [$inst getITerms] {
      set next [$input getNet]
      if {[$input isInputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
  }
  return [dict keys $found]
}

set groups {
  keypoint {kp_*}
  map_point {mp_*}
  match {mr_*}
  ahb {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}
}
lappend lines "" "Registers on port paths (ps; offset is the largest distance from the mean of their clock)" \
  [format "  %-10s %-6s %6s %8s %8s %8s %8s %8s" group clock count corner min max spread offset]
dict for {group patterns} $groups {
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set found [forward_registers [$bterm getNet]]
    } else {
      set found [backward_registers [$bterm getNet]]
    }
    foreach register $found {
      dict set registers $register 1
    }
  }
  set by_clock {}
  foreach register [dict keys $registers] {
    dict lappend by_clock [dict get $clock_of $register] $register
  }
  if {[dict size $by_clock] == 0} {
    lappend failures "no register found on the $group ports"
    continue
  }
  dict for {clock members} $by_clock {
    foreach corner $corners {
      set values [lmap register $members {dict get $latency $clock $corner $register}]
      lassign [stats $values] low mean high
      set mean_all [dict get $means $clock $corner]
      set offset [expr {max($high - $mean_all, $mean_all - $low)}]
      set row [format "  %-10s %-6s %6d %8s %8.1f %8.1f %8.1f %8.1f" $group $clock [llength $members] $corner \
        $low $high [expr {$high - $low}] $offset]
      if {$offset > $port_skew_limit} {
        append row "  over $port_skew_limit"
      }
      lappend lines $row
    }
  }
}

# HOLD BUFFERS AT SRAM INPUTS
# Buffers that hold repair put in front of the SRAM inputs, found by walking
# up from each input through single-input buffers.
set hold_buffers 0
set other_buffers 0
set padded_pins 0
set sram_inputs 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [get_property [inst_pin $iterm] is_clock]} {
      continue
    }
    incr sram_inputs
    set net [$iterm getNet]
    set padded 0
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]] || [llength [$net getITerms]] > 2} {
        break
      }
      if {[string match hold* [$cell getName]]} {
        incr hold_buffers
        set padded 1
      } else {
        incr other_buffers
      }
      set net [[$cell findITerm A] getNet]
    }
    incr padded_pins $padded
  }
}
lappend lines "" [format "SRAM inputs: %d, of which %d behind %d hold buffers; %d other buffers in front of them" \
  $sram_inputs $padded_pins $hold_buffers $other_buffers]

# CLOCK CELLS
set clock_cells {}
foreach inst [$block getInsts] {
  set out [$inst getFirstOutput]
  if {$out eq "NULL" || [$inst isBlock] || [is_register $inst]} {
    continue
  }
  if {[[$out getNet] getSigType] eq "CLOCK"} {
    dict incr clock_cells [[$inst getMaster] getName]
  }
}
lappend lines "" "Cells on clock nets: [lsort -stride 2 $clock_cells]"

# REPORT
if {[llength $failures]} {
  lappend lines "" "Clock faults: [llength $failures], such as [lrange $failures 0 4]"
}
set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
