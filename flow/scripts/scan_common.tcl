proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# The port behind a net, through buffers, inverters and clock gates, such as
# the clock port of a gated clock. Results are kept per net.
proc source_port {net} {
  global source_port_of
  set start [$net getName]
  if {[info exists source_port_of($start)]} {
    return $source_port_of($start)
  }
  set port ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [single_input $inst]
      if {$input eq ""} {
        break
      }
      set net [$input getNet]
    }
  }
  set source_port_of($start) $port
  return $port
}

proc is_sync_first_stage {inst} {
  return [string match *sync_stage1* [$inst getName]]
}

