# PIN SIDES
# The keypoint port is centred on the spine along the north edge, the map-point
# and match ports along the south edge. The spine lies between banks 3 and 4,
# so its extent is read from the placed macros.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spine_lx {}
set spine_ux {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_tile\[1\]\.u_tile\.u_bank1\.u_macro$} $name]} {
    set spine_lx [expr {double([[$inst getBBox] xMax]) / $dbu}]
  } elseif {[regexp {^g_tile\[2\]\.u_tile\.u_bank0\.u_macro$} $name]} {
    set spine_ux [expr {double([[$inst getBBox] xMin]) / $dbu}]
  }
}
if {$spine_lx eq "" || $spine_ux eq ""} {
  utl::error FLW 911 "Banks 3 and 4 are not placed, so the spine is unknown."
}

set die [$block getDieArea]
set die_uy [expr {double([$die yMax]) / $dbu}]
set mid_y [expr {$die_uy / 2}]

# KEYPOINTS, NORTH
set_io_pin_constraint -region "top:$spine_lx-$spine_ux" -pin_names [get_ports kp_*]

# MAP POINTS AND MATCHES, SOUTH
set_io_pin_constraint -region "bottom:$spine_lx-$spine_ux" -pin_names [get_ports {mp_* mr_*}]

# CLOCKS, RESETS, AHB AND SCAN, WEST
# The clocks enter at mid-height, where the clock trunk runs along the row.
set_io_pin_constraint -region "left:[expr {$mid_y - 3}]-[expr {$mid_y + 3}]" \
  -pin_names [get_ports {clk hclk}]
set_io_pin_constraint -region left:* \
  -pin_names [get_ports {rst_n hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp scan_*}]
