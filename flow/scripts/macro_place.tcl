# MACRO ROW
# The ten SRAMs sit in one row at mid-height. From west to east: the control
# region, tiles 0 and 1, the spine, tiles 2 and 3. Tile t holds bank 2t
# (mirrored, pins east), the lane channel and bank 2t+1 (pins west). The
# cell-list store and the scoreboard sit back to back with banks 3 and 4 at
# the edges of the spine, pins facing its middle.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set west_width    16.0
set channel_width 20.0

# Origins go on a 0.432 um step in x (sites and M5 tracks) and a 2.16 um step
# in y (rows and M4 tracks), so the pins of a mirrored copy land on tracks.
set x_step 0.432
set y_step 2.16

# Macros that stand back to back either abut or keep this much apart, since
# a gap under the metal spacing (0.024 um on M1 to M4) cannot be routed clean.
set back_to_back_gap 0.05

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

# FIND THE MACROS
set banks {}
set cell_store {}
set scoreboard {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_tile\[(\d+)\]\.u_tile\.u_bank([01])\.u_macro$} $name -> tile half]} {
    dict set banks [expr {2 * $tile + $half}] $inst
  } elseif {[string match u_cell_ram.*u_macro $name]} {
    lappend cell_store $inst
  } elseif {[string match u_scoreboard.*u_macro $name]} {
    lappend scoreboard $inst
  } else {
    utl::error FLW 901 "Macro $name has no place in the floorplan."
  }
}
if {[dict size $banks] != 8 || [llength $cell_store] != 1 || [llength $scoreboard] != 1} {
  utl::error FLW 902 "Expected 8 banks, one cell-list store and one scoreboard;\
    found [dict size $banks], [llength $cell_store] and [llength $scoreboard]."
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc put_macro {inst x y orient} {
  log_cmd place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ROW GEOMETRY
# Tiles 0 and 1 are laid from the control region eastwards, tiles 2 and 3 from
# the east edge of the core westwards, and the spine takes what is left.
lassign [macro_size [dict get $banks 0]] bank_width bank_height
set row_y [snap_near [expr {($core_ly + $core_uy - $bank_height) / 2}] $y_step]

# TILES 0 AND 1
set x [expr {$core_lx + $west_width}]
foreach tile {0 1} {
  set west_bank [snap_up [expr {$x + ($tile > 0 ? $back_to_back_gap : 0)}] $x_step]
  set east_bank [snap_up [expr {$west_bank + $bank_width + $channel_width}] $x_step]
  put_macro [dict get $banks [expr {2 * $tile}]] $west_bank $row_y MY
  put_macro [dict get $banks [expr {2 * $tile + 1}]] $east_bank $row_y R0
  set x [expr {$east_bank + $bank_width}]
}
set spine_lx $x

# TILES 2 AND 3
set x $core_ux
foreach tile {3 2} {
  set east_bank [snap_down [expr {$x - ($tile < 3 ? $back_to_back_gap : 0) - $bank_width}] $x_step]
  set west_bank [snap_down [expr {$east_bank - $channel_width - $bank_width}] $x_step]
  put_macro [dict get $banks [expr {2 * $tile}]] $west_bank $row_y MY
  put_macro [dict get $banks [expr {2 * $tile + 1}]] $east_bank $row_y R0
  set x $west_bank
}
set spine_ux $x

set spine_width [expr {$spine_ux - $spine_lx}]
if {$spine_width < 60} {
  utl::error FLW 903 "The core leaves a spine of only [format %.1f $spine_width] um."
}

# SPINE MACROS
set cell_store [lindex $cell_store 0]
lassign [macro_size $cell_store] store_width store_height
set store_y [snap_near [expr {($core_ly + $core_uy - $store_height) / 2}] $y_step]
put_macro $cell_store [snap_up [expr {$spine_lx + $back_to_back_gap}] $x_step] $store_y MY

set scoreboard [lindex $scoreboard 0]
lassign [macro_size $scoreboard] score_width score_height
set score_x [snap_down [expr {$spine_ux - $back_to_back_gap - $score_width}] $x_step]
set score_y [snap_near [expr {($core_ly + $core_uy - $score_height) / 2}] $y_step]
put_macro $scoreboard $score_x $score_y R0

utl::info FLW 904 [format "Spine %.2f to %.2f um, macro row at y %.2f um." $spine_lx $spine_ux $row_y]
