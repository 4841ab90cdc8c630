set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# LIBRARIES
# The first library sets the units (ps, fF), so the SRAM views, which are in
# ns and pF, come last. SLVT is read only so that the list also serves the
# equivalence check of netlists after timing repair.
set libraries {}
foreach vt {LVT SLVT} {
  foreach group {SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set srams {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}
foreach sram $srams {
  lappend libraries $platform/lib/NLDM/$sram.lib
}
read_liberty $libraries

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach sram $srams {
  read_lef $platform/lef/$sram.lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# Synthesis maps to LVT alone, which meets the clock, and leaves SLVT to the
# timing repair of the layout on the paths that wires make late. DFFHQx4 has
# no scan twin, so flops map to DFFHQN and the layout swaps them for SDFH.
# Clock gates come only from the RTL, and no latch, falling-edge or
# asynchronous flop is wanted.
set_dont_use {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# DESIGN RULES
# Registers keep their RTL names and polarity and are never merged, so that
# the netlist and the layout can be compared with the RTL register by
# register.
read_rtl -top egilsay_fm $rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# The port budgets come from the sign-off procedures that the SDC sources.
read_sdc -read_dir /opt/signoff constraints/egilsay_fm.sdc

# An always-open clock gate keeps its port registers at the same clock depth
# as the gated ones beside them, so no gate may be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *]

# MARGIN
# Register paths are built for a late derate 5% above the layout's, as room
# for the wires and repair that placement brings.
set_layout_estimate -figures {derate 0.05}

# BUILD
file mkdir $out_dir
synthesize -stages $out_dir/stages -removed $out_dir/egilsay_fm.removed.txt

# NETLIST
write_netlist $out_dir/egilsay_fm.v
write_register_record $out_dir/egilsay_fm.registers.tsv

# The equivalence check reads the same libraries.
set library_list [open $out_dir/egilsay_fm.libs.txt w]
puts $library_list [join $libraries \n]
close $library_list

# REPORTS
report_results > $out_dir/egilsay_fm.results.txt
report_estimate -path_count 4 > $out_dir/egilsay_fm.estimate.txt
report_checks -path_count 20 > $out_dir/egilsay_fm.paths.txt
report_cell_usage -flat > $out_dir/egilsay_fm.usage.txt

# CELL COUNTS
set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 LVT 0 SLVT 0]
set cell_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match DFF* $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  } elseif {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts SLVT
  } elseif {[string match *_ASAP7_75t_L $master]} {
    dict incr counts LVT
  }
}
set report [open $out_dir/egilsay_fm.cells.txt w]
dict for {name count} $counts {
  puts $report [format "%-12s %7d" $name $count]
}
puts $report [format "%-12s %7.1f" SLVT_pct [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts total] - [dict get $counts macros])}]]
puts $report [format "%-12s %7.1f" area_um2 $cell_area]
close $report
