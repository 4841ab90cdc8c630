proc step {name} {
  puts "STEP $name"
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

# Kind of a path's start or end: input, output, register, sram, clock_gate
# or other. An integrated clock gate is no register to OpenSTA, so a cell
# with a timing check and a clock on an output counts as a clock gate.
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
  }
  set instance [$pin instance]
  set name [get_full_name $instance]
  if {![dict exists $::kinds $name]} {
    set kind other
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} {
        set kind clock_gate
      }
    }
    dict set ::kinds $name $kind
  }
  return [dict get $::kinds $name]
}

proc start_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

if {[catch {
  step libraries
  foreach library [read_lines $::env(BOUNDARY_LIBRARIES)] {
    read_liberty $library
  }

  step netlist
  read_verilog $::env(BOUNDARY_NETLIST)
  link_design $::env(BOUNDARY_TOP)

  step parasitics
  read_spef $::env(BOUNDARY_SPEF)

  step constraints
  read_sdc $::env(BOUNDARY_SDC)

  # REGISTERS AND MEMORIES
  set ::kinds [dict create]
  foreach instance [all_registers] {
    set memory [get_property [get_property $instance liberty_cell] is_memory]
    dict set ::kinds [get_full_name $instance] [expr {$memory ? "sram" : "register"}]
  }

  # WORST PATH OF EACH KIND
  # One path an endpoint, from the input ports and then from the clock pins
  # of the registers and memories, so that the worst path from each side is
  # found even where the other side is worse at the same endpoint.
  step paths
  set count [dict create]
  set sources [list [all_inputs -no_clocks] [all_registers -clock_pins]]
  foreach side {min max} {
    set worst [dict create]
    foreach from $sources {
      # The path ends are copied out before any pin is classified, because
      # OpenSTA crashed when the clocks of a pin were asked for while the
      # list was walked.
      set ends {}
      foreach end [find_timing_paths -path_delay $side -from $from -group_path_count 1000000000 -endpoint_path_count 1] {
        lappend ends [list [get_property $end startpoint] [get_property $end endpoint] [$end is_gated_clock] \
                        [expr {[$end slack] * 1e12}]]
      }
      foreach end $ends {
        lassign $end start_pin end_pin gated slack
        set end_kind [expr {$gated ? "clock_gate" : [pin_kind $end_pin]}]
        set key [list [pin_kind $start_pin] $end_kind]
        dict incr count $side,$key
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack [start_name $start_pin] [get_full_name $end_pin]]
        }
      }
    }
    dict for {key path} $worst {
      lassign $path slack start finish
      puts [format "PATH %s %s %s %.3f %d %s %s" $side {*}$key $slack [dict get $count $side,$key] $start $finish]
    }
    puts [format "WORST %s %.3f" $side [expr {[sta::worst_slack_cmd $side] * 1e12}]]
  }
} message]} {
  puts "ERROR $message"
  exit 1
}
step done
