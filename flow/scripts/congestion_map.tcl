# CONGESTION MAP
# The placed and clocked layout of the global-route stage is routed again
# globally, with the flow's layer adjustments, and drawn with its routing
# congestion over the macros and pins. The map shows where the demand
# stands against the capacity of each routing cell.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

source $::env(PLATFORM_DIR)/fastroute.tcl
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::fit
  save_image -width 2400 $::env(IMAGE_FILE)
} false
