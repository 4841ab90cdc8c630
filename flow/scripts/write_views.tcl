# One corner a session. With several corners loaded, the timing model of
# every corner gets the slow clock-to-output.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEW_FILE)

if {[info exists ::env(LEF_FILE)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
}
