# FINAL CONSTRAINTS
# The final SDC is evaluated in an interpreter of its own, where each
# command that the flow writes only records its words. Any other command
# stops the generator, so nothing of the final SDC is dropped unseen.
proc final_sdc_commands {file} {
  set parser [interp create]
  $parser eval {
    set commands {}
    foreach name {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
                  set_max_delay set_false_path set_timing_derate set_load set_driving_cell} {
      proc $name args "lappend ::commands \[linsert \$args 0 $name\]"
    }
    foreach name {get_ports get_clocks get_pins get_lib_cells} {
      proc $name {names} "return \[list $name \$names\]"
    }
    proc current_design {name} {}
  }
  $parser eval [list source $file]
  set commands [$parser eval {set commands}]
  interp delete $parser
  return $commands
}

# Whether an object of the final SDC names scan-enable pins alone: one
# get_pins, or a list of them as write_sdc gives it.
proc scan_enable_pins_only {object} {
  set objects [expr {[lindex $object 0] eq "get_pins" ? [list $object] : $object}]
  foreach item $objects {
    if {[lindex $item 0] ne "get_pins"} {
      return 0
    }
    foreach name [lindex $item 1] {
      if {![string match */SE $name]} {
        return 0
      }
    }
  }
  return [llength $objects]
}

# Options with a value, as a dict, the flags as keys with an empty value,
# and the rest in order under the key "".
proc command_words {words} {
  set valued {-name -period -waveform -clock -reference_pin -from -to -through -library -lib_cell -pin
              -input_transition_rise -input_transition_fall}
  set found [dict create "" {}]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {[string index $word 0] ne "-" || [string is double -strict $word]} {
      dict lappend found "" $word
    } elseif {$word in $valued} {
      dict set found $word [lindex $words [incr index]]
    } else {
      dict set found $word {}
    }
  }
  return $found
}

# Names of a recorded object list, checked for its kind.
proc object_names {object kind} {
  lassign $object command names
  if {$command ne $kind} {
    error "expected $kind, found $object"
  }
  return $names
}

proc number {value} {
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text eq "-0" ? "0" : $text}]
}

# Port bits as patterns, with a whole bus written as name[*].
proc port_patterns {ports widths} {
  set bits [dict create]
  set patterns {}
  foreach port $ports {
    if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
      dict lappend bits $bus $port
    } else {
      lappend patterns $port
    }
  }
  dict for {bus members} $bits {
    if {[llength $members] == [dict get $widths $bus]} {
      lappend patterns "$bus\[*\]"
    } else {
      lappend patterns {*}[lsort -dictionary $members]
    }
  }
  if {[llength $patterns] == 1 && [string first \[ $patterns] < 0} {
    return "\[get_ports $patterns\]"
  }
  return "\[get_ports {[join $patterns]}\]"
}

# HAND-OFF CONSTRAINTS
# The functional constraints of one corner. The flow counts each port budget
# from the register nearest the mean clock arrival, which a procedure of the
# sign-off installation finds. Here the mean arrival of the session is added
# into each delay as a number, so that the file reads in a plain timer
# session with the netlist and parasitics alone.
proc write_handoff_sdc {final_sdc file corner arrivals} {
  set widths [dict create]
  foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
      dict incr widths $bus
    }
  }

  set clocks {}
  set uncertainty [dict create]
  set delays [dict create]
  set loads [dict create]
  set drivers [dict create]
  set derates {}
  set crossings {}
  set resets {}
  foreach command [final_sdc_commands $final_sdc] {
    set name [lindex $command 0]
    set words [command_words [lrange $command 1 end]]
    set values [dict get $words ""]
    switch $name {
      create_clock {
        set waveform [expr {[dict exists $words -waveform] ? [dict get $words -waveform] : ""}]
        lappend clocks [list [dict get $words -name] [dict get $words -period] $waveform \
          [object_names [lindex $values 0] get_ports]]
      }
      set_clock_uncertainty {
        lassign $values value clock
        foreach side {-setup -hold} {
          if {[dict exists $words $side]} {
            dict set uncertainty $clock $side $value
          }
        }
      }
      set_propagated_clock {}
      set_input_delay -
      set_output_delay {
        lassign $values value ports
        set direction [expr {$name eq "set_input_delay" ? "input" : "output"}]
        set clock [object_names [dict get $words -clock] get_clocks]
        set referenced [dict exists $words -reference_pin]
        foreach port [object_names $ports get_ports] {
          if {[dict exists $delays $port kind] && [lindex [dict get $delays $port kind] 1] ne $clock} {
            error "$port has delays on two clocks in $final_sdc"
          }
          dict set delays $port kind [list $direction $clock $referenced]
          foreach side {-min -max} {
            if {[dict exists $words $side] || (![dict exists $words -min] && ![dict exists $words -max])} {
              dict set delays $port $side $value
            }
          }
        }
      }
      set_load {
        lassign $values value ports
        foreach port [object_names $ports get_ports] {
          dict set loads $port $value
        }
      }
      set_driving_cell {
        set cell [list -lib_cell [dict get $words -lib_cell] -pin [dict get $words -pin]]
        foreach key {-input_transition_rise -input_transition_fall} {
          if {[dict exists $words $key] && [dict get $words $key] != 0} {
            lappend cell $key [number [dict get $words $key]]
          }
        }
        foreach port [object_names [lindex $values 0] get_ports] {
          dict lappend drivers $cell $port
        }
      }
      set_timing_derate {
        set line $name
        foreach key [dict keys $words] {
          if {$key ni {"" -cell_delay -net_delay -early -late}} {
            error "no rule for set_timing_derate $key in $final_sdc"
          }
          if {$key ne ""} {
            lappend line $key
          }
        }
        lassign $values value cells
        lappend line [number $value]
        if {$cells ne ""} {
          lappend line "\[get_lib_cells [list [object_names $cells get_lib_cells]]\]"
        }
        if {[join $line] ni $derates} {
          lappend derates [join $line]
        }
      }
      set_max_delay -
      set_false_path {
        set from [expr {[dict exists $words -from] ? [dict get $words -from] : ""}]
        set line $name
        foreach key {-setup -hold -ignore_clock_latency} {
          if {[dict exists $words $key]} {
            lappend line $key
          }
        }
        foreach key {-from -to} {
          if {[dict exists $words $key]} {
            set object [dict get $words $key]
            lappend line $key "\[[lindex $object 0] [list [lindex $object 1]]\]"
          }
        }
        if {[llength $values]} {
          set line [linsert $line 1 [number [lindex $values 0]]]
        }
        if {[lindex $from 0] eq "get_clocks" && [dict exists $words -to] && [lindex [dict get $words -to] 0] eq "get_clocks"} {
          lappend crossings [join $line]
        } elseif {[lindex $from 0] eq "get_ports" && ![dict exists $words -to] && [lindex $from 1] eq "rst_n"} {
          lappend resets [join $line]
        } elseif {[lindex $from 0] eq "get_ports" && [lindex $from 1] eq "scan_en" && [dict exists $words -setup]
                  && ![dict exists $words -hold] && [dict exists $words -to]
                  && [scan_enable_pins_only [dict get $words -to]]} {
          # The speed grade's flow leaves out the setup paths from scan_en,
          # which it keeps free, into the scan-enable pins. This SDC holds
          # those pins at 0, so no such path is left to exclude.
          continue
        } else {
          error "no reason known for the exception: $command"
        }
      }
      default {
        error "no rule for $name in $final_sdc"
      }
    }
  }

  set lines {}
  lappend lines "# UNITS" "set_units -time ps -capacitance fF" ""

  # Clocks
  lappend lines "# CLOCKS"
  foreach clock $clocks {
    lassign $clock name period waveform ports
    set line "create_clock -name $name -period [number $period]"
    if {$waveform ne ""} {
      append line " -waveform [list [lmap edge $waveform {number $edge}]]"
    }
    lappend lines "$line [port_patterns $ports $widths]"
  }
  foreach clock $clocks {
    set name [lindex $clock 0]
    foreach side {-setup -hold} {
      lappend lines "set_clock_uncertainty $side [number [dict get $uncertainty $name $side]] \[get_clocks $name\]"
    }
  }
  lappend lines "set_propagated_clock \[all_clocks\]" ""

  # Mode
  lappend lines "# FUNCTIONAL MODE" \
    "# scan_en is held at 0 on the test enables of the scan flops and clock" \
    "# gates, not at the port. From the port the constant would reach the" \
    "# always-open gates, whose enable is the inverted scan_en, as a 1, and" \
    "# OpenSTA passes no rising edge through an ASAP7 gate whose enable is held" \
    "# at 1, which leaves their registers unclocked. The rest of the fan-out of" \
    "# scan_en is timed as data from the port, as in the flow." \
    "set_case_analysis 0 \[get_pins */SE\]" ""

  # Budgets, grouped by clock, direction and value
  set groups [dict create]
  dict for {port delay} $delays {
    if {![dict exists $delay -min] || ![dict exists $delay -max]} {
      error "$port has no minimum or no maximum delay in $final_sdc"
    }
    lassign [dict get $delay kind] direction clock referenced
    if {!$referenced} {
      error "$port has a delay without a reference pin in $final_sdc"
    }
    set key [list $clock $direction [dict get $delay -max] [dict get $delay -min]]
    dict lappend groups $key $port
  }
  lappend lines "# PORT BUDGETS" \
    "# The flow counted each budget from the mean clock arrival at the" \
    "# registers, which at [string toupper $corner] is [join [lmap {clock time} $arrivals {format "%s ps for %s" [number $time] $clock}] { and }]" \
    "# after the port. Each input delay below is that arrival plus the budget," \
    "# and each output delay the budget less the arrival."
  foreach key [lsort -index 0 [lsort -index 1 [lsort -index 2 -real -decreasing [dict keys $groups]]]] {
    lassign $key clock direction max min
    set arrival [dict get $arrivals $clock]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set ports [port_patterns [dict get $groups $key] $widths]
    lappend lines "# $clock ${direction}s, budget [number $max] ps"
    lappend lines "set_${direction}_delay -clock $clock -max [number [expr {$max + $sign * $arrival}]] $ports"
    lappend lines "set_${direction}_delay -clock $clock -min [number [expr {$min + $sign * $arrival}]] $ports"
  }
  lappend lines ""

  # Drivers and loads
  lappend lines "# DRIVERS AND LOADS"
  dict for {cell ports} $drivers {
    lappend lines "set_driving_cell [join $cell] [port_patterns $ports $widths]"
  }
  set by_load [dict create]
  dict for {port value} $loads {
    dict lappend by_load [number $value] $port
  }
  dict for {value ports} $by_load {
    lappend lines "set_load -pin_load $value [port_patterns $ports $widths]"
  }
  lappend lines ""

  # Derates
  lappend lines "# DERATES" \
    "# The SRAM views are characterized at the typical corner only, so their" \
    "# own delays carry twice the derate of the standard cells." \
    {*}$derates ""

  # Exceptions
  lappend lines "# CLOCK CROSSING" \
    "# clk and hclk are asynchronous. Every path between them ends in a" \
    "# two-flop synchronizer or in data held stable by the request and" \
    "# acknowledge handshake. The paths keep a bound of one clk period without" \
    "# clock latency, so that held data settle before the synchronized request" \
    "# is seen, and hold has no meaning between the two clocks." \
    {*}$crossings ""
  lappend lines "# RESETS" \
    "# rst_n may change at any time and only enters the core reset" \
    "# synchronizer. The bound of one clk period limits the wire to its first" \
    "# stage, and its hold check has no meaning because it is asynchronous to" \
    "# clk. hresetn needs no exception, since AHB-Lite releases it after an" \
    "# hclk edge and every register behind it has a synchronous reset, so it" \
    "# is timed as an hclk input." \
    {*}$resets

  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}
