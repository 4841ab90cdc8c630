# POWER BREAKDOWN
# The power of each cell of a saved stage in the full, idle and quarter
# windows of the workload run, from the activity that the power check wrote,
# and the clock-pin share of every flop: the same windows again with the
# data pins and outputs of the flops held still, so that a flop's internal
# power is then what its clock pin alone draws. The connections of every
# cell go to a table, from which scripts/power_breakdown.py sorts the power
# by kind of cell and by unit.
set windows {full idle quarter}

define_corners typical slow
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $lib
}
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
set stage $::env(POWER_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
set_case_analysis 0 [get_ports scan_en]
set_cmd_units -time ns -capacitance fF
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set out $::env(BREAKDOWN_DIR)

# CONNECTIONS
# One line a cell: name, master, and the cells (or ports) that its outputs
# drive, each as INSTANCE/PIN.
set block [ord::get_db_block]
set channel [open [file join $out cells.tsv] w]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend loads "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "PORT/[$bterm getName]"
    }
  }
  puts $channel [join [list [$inst getName] $master [join $loads " "]] \t]
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    lappend flops [$inst getName]
  }
}
# Nets that a port drives, for the clock roots.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set loads {}
  if {$net ne "NULL"} {
    foreach sink [$net getITerms] {
      lappend loads "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    }
  }
  puts $channel [join [list "PORT/[$bterm getName]" PORT [join $loads " "]] \t]
}
close $channel
if {![llength $flops]} {
  error "no flops in $stage"
}

# Pins of the flops other than the clock.
set flop_cells [get_cells $flops]
set held {}
foreach pin [get_pins -of_objects $flop_cells] {
  if {[get_property [get_property $pin liberty_port] name] ne "CLK"} {
    lappend held $pin
  }
}

foreach window $windows {
  read_saif -scope egilsay_fm_tb/dut [file join $::env(SAIF_DIR) $window.saif]
  report_power -corner typical -instances [get_cells *] -digits 6 > [file join $out cells_$window.txt]
  set_power_activity -pins $held -activity 0 -duty 0
  report_power -corner typical -instances $flop_cells -digits 6 > [file join $out clock_pins_$window.txt]
}
puts "power_breakdown: [llength $flops] flops, [llength $held] pins held"
