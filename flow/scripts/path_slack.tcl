# LIBRARIES AND DESIGN
set channel [open $::env(PATH_LIBRARIES)]
foreach library [split [string trim [read $channel]] \n] {
  read_liberty $library
}
close $channel
read_verilog $::env(PATH_NETLIST)
link_design egilsay_fm
read_spef $::env(PATH_SPEF)
read_sdc $::env(PATH_SDC)

# PATHS
# The worst setup path into each named pin, or the worst hold path where
# PATH_CHECK is min, in full, then one line a pin for the record.
set check [expr {[info exists ::env(PATH_CHECK)] && $::env(PATH_CHECK) eq "min" ? "min" : "max"}]
set results {}
foreach name $::env(PATH_PINS) {
  set pins [get_pins $name]
  if {[llength $pins] != 1} {
    puts "path_slack FAIL: $name names [llength $pins] pins"
    exit 1
  }
  report_checks -path_delay $check -to $pins -fields {slew cap} -digits 1
  set paths [find_timing_paths -path_delay $check -to $pins]
  if {[llength $paths] == 0} {
    puts "path_slack FAIL: no path into $name"
    exit 1
  }
  set path [lindex $paths 0]
  lappend results [format "PATH %s %s from %s slack %.1f ps" $check $name \
    [get_full_name [get_property $path startpoint]] [expr {[get_property $path slack]}]]
}
puts [join $results \n]
