# MODE
# The flow copies this file away from its folder, so it sources no file of
# the project. egilsay_fm_shift.sdc sets constraint_mode before reading it.
if {![info exists constraint_mode]} {
  set constraint_mode func
}
set shift [expr {$constraint_mode eq "shift"}]

# CLOCKS
if {$shift} {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name hclk -period 10000 [get_ports hclk]
} else {
  create_clock -name clk -period 888.889 [get_ports clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN ENABLE
# The flow leaves scan_en free, so that the shift paths through the scan
# inputs get hold repair at the functional clocks. Only a sign-off run sets
# SIGNOFF_MODE.
if {$shift} {
  # Shift mode: every scan flop takes its scan input and every gate is open.
  set_case_analysis 1 [get_ports scan_en]
} elseif {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  # Functional mode: every scan flop takes its data input.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
if {$shift} {
  set_load 10 [all_outputs]
} else {
  set_load 5 [get_ports {kp_ready mp_ready mr_valid mr_data[*]}]
  set_load 10 [get_ports {hrdata[*] hreadyout hresp scan_out[*]}]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so their own
# delays carry twice the derate of the standard cells.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT GROUPS
set keypoint_ports [get_ports {kp_valid kp_data[*] kp_ready}]
set mappoint_ports [get_ports {mp_valid mp_data[*] mp_ready}]
set match_ports    [get_ports {mr_valid mr_data[*] mr_ready}]
set ahb_ports      [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp}]
set fabric_ports   [get_ports {hresetn scan_in[15] scan_out[15]}]

# Chains 0 to 14 shift on clk and chain 15 on hclk.
set core_ports [get_ports {rst_n scan_en}]
for {set chain 0} {$chain < 15} {incr chain} {
  set core_ports [concat $core_ports [get_ports "scan_in\[$chain\] scan_out\[$chain\]"]]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, which the
# sign-off procedure at_mean_arrival finds once the clock tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set fabric_arrival [at_mean_arrival hclk]

proc set_port_budget {arrival budget ports} {
  set inputs {}
  set outputs {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$arrival -max $budget $inputs
    set_input_delay {*}$arrival -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max $budget $outputs
    set_output_delay {*}$arrival -min 0 $outputs
  }
}

if {$shift} {
  set_port_budget $core_arrival 3000 [concat $keypoint_ports $mappoint_ports $match_ports $core_ports]
  set_port_budget $fabric_arrival 3000 [concat $ahb_ports $fabric_ports]
} else {
  set_port_budget $core_arrival 311 $keypoint_ports
  set_port_budget $core_arrival 356 $mappoint_ports
  set_port_budget $core_arrival 400 $match_ports
  set_port_budget $core_arrival 311 $core_ports
  set_port_budget $fabric_arrival 1250 $ahb_ports
  set_port_budget $fabric_arrival 311 $fabric_ports
}

# CLOCK CROSSING
# clk and hclk are asynchronous, and every path between them ends in a
# two-flop synchronizer or in data held stable by the request and acknowledge
# handshake. The paths keep a bound of one core period, without clock latency,
# so that held data settle before the synchronized request is seen.
set crossing_bound [get_property [get_clocks clk] period]

# Core to fabric, bounded as above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# Fabric to core, bounded as above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# RESETS
# rst_n may change at any time and only enters the core reset synchronizer.
# Its input delay keeps check_setup clean, and this bound of one core period
# limits the wire to the first stage.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]

# rst_n is asynchronous to clk, so its hold check has no meaning.
set_false_path -hold -from [get_ports rst_n]

# hresetn needs no exception. AHB-Lite releases it after an hclk edge, the
# slave samples it directly in its address phase, and every register has a
# synchronous reset, so both edges are timed as an hclk input. Its
# asynchronous assertion is seen at the next hclk edge.

unset constraint_mode
