# PIN ACCESS
# The scoreboard's pins are M4 stubs 24 nm deep, with its M4 supply bars
# 24 nm behind them. The router put its vias right on those stubs, and their
# enclosures broke spacing to the bars at nearly every pin (381 violations).
# A thin obstruction on the via and M5 layers in front of the pins makes it
# reach them on M4 from outside and go up further out.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round($::env(PIN_ACCESS_KEEPOUT) * $dbu)}]

foreach inst [$block getInsts] {
  if {![$inst isBlock] || [[$inst getMaster] getName] ni $::env(PIN_ACCESS_MACROS)} {
    continue
  }
  set macro [$inst getBBox]
  set low ""
  set high ""
  set west 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set low [expr {$low eq "" ? [$pin yMin] : min($low, [$pin yMin])}]
    set high [expr {$high eq "" ? [$pin yMax] : max($high, [$pin yMax])}]
    set west [expr {[$pin xMin] == [$macro xMin]}]
  }
  if {$low eq ""} {
    continue
  }
  set edge [expr {$west ? [$macro xMin] - $depth : [$macro xMax]}]
  foreach layer $::env(PIN_ACCESS_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $layer] $edge $low [expr {$edge + $depth}] $high
  }
  utl::info FLW 961 "Kept the via and upper layers clear in front of the pins of [$inst getName]."
}
