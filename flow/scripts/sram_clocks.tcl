# SRAM CLOCK PINS
# Every SRAM input needs 50 ps of hold, which skew covers in place of delay
# cells. The SRAM clock pins are taken off their net before the tree is
# built, since the tree builder would balance them with the registers. Each
# is then hung on the free part of the register tree through a chain of one
# to three buffers, tapped so that it arrives the given lead ahead of the
# register mean.

proc sram_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin is_clock]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc detach_sram_clocks {} {
  set ::sram_clock_taps {}
  foreach iterm [sram_clock_pins] {
    set inst [$iterm getInst]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    lappend ::sram_clock_taps [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] $clock]
    $iterm disconnect
  }
  if {[llength $::sram_clock_taps] == 0} {
    utl::error FLW 951 "No SRAM clock pin found."
  }
  utl::info FLW 952 "Took [llength $::sram_clock_taps] SRAM clock pins off the clock for the tree."
}

# Latency of a rising clock edge at a pin, midway between early and late, or
# an empty string where no rising edge arrives.
proc rise_latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Nets of the free part of a clock tree, from its source net down through
# buffers. Inverted nets and everything behind a clock gate are left out.
proc free_tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend queue $out
      }
    }
  }
  return $found
}

proc is_register {inst} {
  return [regexp {^(ASYNC_)?S?DF} [[$inst getMaster] getName]]
}

# Mean rising latency at the register clock pins of a clock, as sign-off
# takes it. Clock gates and macros are no registers here.
proc register_mean {clock corner} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} {
      continue
    }
    set latency [rise_latency $pin $corner]
    if {$latency ne ""} {
      set total [expr {$total + $latency}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 953 "No register of $clock has a propagated clock."
  }
  return [expr {$total / $count}]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_pin {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  }
  set bterms [$net getBTerms]
  return [get_ports [[lindex $bterms 0] getName]]
}

# A chain of buffers from a tap to an SRAM clock pin. The first, a strong
# one, stands at the tap and drives the wire to the pin, and the others stand
# at the pin. Returns the first buffer's input and the cells and nets made.
proc build_chain {iterm tap_point driver master count prefix} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  set next $iterm
  for {set stage [expr {$count - 1}]} {$stage >= 0} {incr stage -1} {
    if {$stage == 0} {
      lassign $tap_point x y
      set cell $driver
    } else {
      lassign [pin_point $iterm] x y
      set cell $master
    }
    set buffer [odb::dbInst_create $block $cell "${prefix}_$stage"]
    $buffer setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${prefix}_net_$stage"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    if {[$next getNet] ne "NULL"} {
      $next disconnect
    }
    $next connect $net
    set next [$buffer findITerm A]
    lappend cells $buffer
    lappend nets $net
  }
  return [list $next $cells $nets]
}

proc remove_chain {chain} {
  lassign $chain input cells nets
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

proc attach_sram_clocks {lead corner driver_cell buffer_cell radius near} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [[ord::get_db] findMaster $driver_cell]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$driver eq "NULL" || $master eq "NULL"} {
    utl::error FLW 954 "No cell $driver_cell or $buffer_cell for the SRAM clocks."
  }
  estimate_parasitics -placement

  # TAPS BY CLOCK
  set means {}
  set taps {}
  foreach entry $::sram_clock_taps {
    lassign $entry inst_name pin_name net_name clock
    if {![dict exists $taps $net_name]} {
      dict set means $net_name [register_mean $clock $corner]
      set candidates {}
      foreach net [free_tree_nets [$block findNet $net_name]] {
        set latency [rise_latency [net_driver_pin $net] $corner]
        if {$latency ne ""} {
          lappend candidates [list $net $latency]
        }
      }
      dict set taps $net_name $candidates
      utl::info FLW 955 [format "%s: mean register latency %.1f ps at %s, %d free tree nets." \
        $net_name [dict get $means $net_name] $corner [llength $candidates]]
    }
  }

  # A CHAIN A PIN
  # Each tap within the radius is paired with chains of one to three cells,
  # and the pairs are tried in order of their estimated miss, with a price of
  # 0.1 ps a micron on the distance. Every try corrects the estimate by what
  # it measured, and the pair nearest the wanted latency is kept. A single
  # cell drives the pin only from a near tap: over a long wire its edge at
  # the pin was slow, and routing moved its latency by up to 30 ps.
  set index 0
  foreach entry $::sram_clock_taps {
    lassign $entry inst_name pin_name net_name clock
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set sram_pin [get_pins "$inst_name/$pin_name"]
    lassign [pin_point $iterm] x y
    set wanted [expr {[dict get $means $net_name] - $lead}]

    set pairs {}
    foreach candidate [dict get $taps $net_name] {
      lassign $candidate net latency
      set distance 1e9
      foreach load [$net getITerms] {
        lassign [pin_point $load] lx ly
        set span [expr {double(abs($lx - $x) + abs($ly - $y)) / $dbu}]
        if {$span < $distance} {
          set distance $span
          set point [list $lx $ly]
        }
      }
      if {$distance > $radius} {
        continue
      }
      for {set count [expr {$distance > $near ? 2 : 1}]} {$count <= 3} {incr count} {
        lappend pairs [list $net $latency $count $distance $point]
      }
    }
    if {[llength $pairs] == 0} {
      utl::error FLW 956 "No free clock net within $radius um of $inst_name/$pin_name."
    }

    set stage_delay 20.0
    set offset 0.0
    set best {}
    for {set try 0} {$try < 12 && [llength $pairs]} {incr try} {
      set pairs [lsort -real -index 5 [lmap pair $pairs {
        lassign $pair net latency count distance point
        set estimate [expr {$latency + $count * $stage_delay + $offset}]
        list $net $latency $count $distance $point [expr {abs($estimate - $wanted) + 0.1 * $distance}]
      }]]
      lassign [lindex $pairs 0] net latency count distance point
      set pairs [lrange $pairs 1 end]

      # The buffers are legalized before the measurement, since the pin lies
      # on the macro's edge and the tap may be a buffer's pin.
      set chain [build_chain $iterm $point $driver $master $count "sram_clock_${index}_$try"]
      [lindex $chain 0] connect $net
      detailed_placement
      estimate_parasitics -placement
      set arrival [rise_latency $sram_pin $corner]
      if {$arrival eq ""} {
        remove_chain $chain
        continue
      }
      set offset [expr {$arrival - $latency - $count * $stage_delay}]
      set miss [expr {abs($arrival - $wanted)}]
      utl::report [format "  try %d: %s at %.1f ps, %.0f um, %d buffers: %.1f ps, %.1f ps from %.1f" \
        $try [$net getName] $latency $distance $count $arrival [expr {$arrival - $wanted}] $wanted]
      if {$best eq "" || $miss < [lindex $best 1]} {
        if {$best ne ""} {
          remove_chain [lindex $best 0]
        }
        set best [list $chain $miss $arrival $net $count $distance]
      } else {
        remove_chain $chain
      }
      if {$miss <= 3.0} {
        break
      }
    }
    if {$best eq ""} {
      utl::error FLW 957 "$inst_name/$pin_name gets no rising clock edge from any tap."
    }
    lassign $best chain miss arrival net count distance
    set pin_net [lindex $chain 2 0]
    if {[$iterm getNet] ne $pin_net} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $pin_net
    }
    foreach cell [lindex $chain 1] {
      set_dont_touch [get_cells [$cell getName]]
    }
    utl::info FLW 958 [format "%s/%s on %s (%.0f um away) through %d buffers: latency %.1f ps, %.1f ps ahead." \
      $inst_name $pin_name [$net getName] $distance $count $arrival [expr {[dict get $means $net_name] - $arrival}]]
    incr index
  }
  estimate_parasitics -placement
}

# TRIM ON THE GLOBAL ROUTES
# The placement estimates of the tree stage put the chains within a few ps of
# their lead, and routing moves them by up to 25. The cell that drives each
# SRAM clock pin is therefore sized again on the global routes, to the size
# nearest the lead among those whose edge at the pin stays under the slew
# limit.
proc trim_sram_clocks {lead corner cells max_slew} {
  set db [ord::get_db]
  foreach iterm [sram_clock_pins] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {![info exists mean($clock)]} {
      set mean($clock) [register_mean $clock $corner]
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set original [$driver getMaster]
    set best {}
    $driver setDoNotTouch 0
    foreach cell $cells {
      $driver swapMaster [$db findMaster $cell]
      estimate_parasitics -global_routing
      set arrival [rise_latency $pin $corner]
      set slew [get_property $pin slew_max]
      if {$arrival eq "" || $slew > $max_slew} {
        continue
      }
      set miss [expr {abs($mean($clock) - $arrival - $lead)}]
      if {$best eq "" || $miss < [lindex $best 1]} {
        set best [list $cell $miss [expr {$mean($clock) - $arrival}] $slew]
      }
    }
    if {$best eq ""} {
      $driver swapMaster $original
      utl::warn FLW 959 "No size of [$driver getName] keeps the slew at [get_full_name $pin] under $max_slew ps."
    } else {
      lassign $best cell miss ahead slew
      $driver swapMaster [$db findMaster $cell]
      utl::info FLW 960 [format "%s driven by %s as %s: %.1f ps ahead, slew %.1f ps." \
        [string map {\\ ""} [get_full_name $pin]] [$driver getName] $cell $ahead $slew]
    }
    $driver setDoNotTouch 1
  }
  estimate_parasitics -global_routing
}
