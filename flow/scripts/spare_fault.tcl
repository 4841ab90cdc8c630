foreach name {CHECK_DESIGN FAULT_DESIGN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare_fault: $name is not set"
  }
}
if {[file normalize $::env(FAULT_DESIGN)] eq [file normalize $::env(CHECK_DESIGN)]} {
  error "spare_fault: FAULT_DESIGN must not overwrite $::env(CHECK_DESIGN)"
}
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]

# SPARE PIN
# The default is a flop input, so that the fault reaches a spare flop as well
# as a tie net.
set pin_name [expr {[info exists ::env(FAULT_PIN)] && $::env(FAULT_PIN) ne "" ? $::env(FAULT_PIN) : "spare_05_flop_0/D"}]

# After a metal change the default flop may be in use. The fault then goes
# to the first unused spare flop by name.
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set channel [open $::env(SPARE_USED)]
  set used [lmap line [split [read $channel] \n] {
    expr {[regexp {^\S+\s+(spare_\S+)} $line -> name] ? $name : [continue]}
  }]
  close $channel
  if {[lindex [split $pin_name /] 0] in $used} {
    set flops [lsort [lmap inst [$block getInsts] {
      expr {[regexp {^spare_[0-9]+_flop_[0-9]+$} [$inst getName]] && [$inst getName] ni $used ? [$inst getName] : [continue]}
    }]]
    if {![llength $flops]} {
      error "spare_fault: no unused spare flop is left"
    }
    set pin_name "[lindex $flops 0]/D"
  }
}
if {![regexp {^(spare_[^/]+)/([^/]+)$} $pin_name -> spare_name term_name]} {
  error "spare_fault: $pin_name is no pin of a spare"
}
set spare [$block findInst $spare_name]
set pin [expr {$spare eq "NULL" ? "NULL" : [$spare findITerm $term_name]}]
if {$pin eq "NULL" || [[$pin getMTerm] getIoType] ne "INPUT"} {
  error "spare_fault: no input $pin_name in $::env(CHECK_DESIGN)"
}
set tie_net [$pin getNet]

# NEAREST NET OF THE FUNCTION
# The output net of the function cell nearest the spare, by centre distance
# and then by name, so that the fault is the same on every run.
set box [$spare getBBox]
set spare_x [expr {[$box xMin] + [$box xMax]}]
set spare_y [expr {[$box yMin] + [$box yMax]}]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || ![string match CORE* [$master getType]] ||
      [regexp {^(FILLER|TAPCELL|DECAP|TIE)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      set box [$inst getBBox]
      set distance [expr {abs([$box xMin] + [$box xMax] - $spare_x) + abs([$box yMin] + [$box yMax] - $spare_y)}]
      lappend candidates [list $distance [$inst getName] [$net getName]]
      break
    }
  }
}
if {[llength $candidates] == 0} {
  error "spare_fault: no net of the function to move $pin_name onto"
}
lassign [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0] distance driver_name net_name
set net [$block findNet $net_name]

# MOVE
# Connections of a dont-touch cell or net are refused, so the flags are
# lifted for the move and set again after it.
set spare_flag [$spare isDoNotTouch]
set tie_flag [expr {$tie_net ne "NULL" && [$tie_net isDoNotTouch]}]
$spare setDoNotTouch 0
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}
$pin disconnect
$pin connect $net
$spare setDoNotTouch $spare_flag
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch $tie_flag
}
puts [format "spare_fault: %s moved from %s to %s, the output net of %s, %.2f um away" $pin_name \
  [expr {$tie_net eq "NULL" ? "no net" : [$tie_net getName]}] $net_name $driver_name \
  [expr {$distance / 2.0 / [$block getDbUnitsPerMicron]}]]

write_db $::env(FAULT_DESIGN)
