set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The keep-out over the SoC's process and thermal monitor is centred a third of the width from the west edge, on
# the horizontal midline. It holds no cells and no wires on M1 to M6.
set half [expr {round($::env(KEEPOUT_UM) * $dbu / 2)}]
set centre_x [expr {[$die xMin] + round([$die dx] / 3.0)}]
set centre_y [expr {[$die yMin] + round([$die dy] / 2.0)}]
set box [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]

set blockage [odb::dbBlockage_create $block {*}$box]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}

# Rows through the keep-out are cut back to its edges, since the taps take no notice of a placement blockage.
lassign $box x0 y0 x1 y1
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
    continue
  }
  lassign [$row getOrigin] x y
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set end [$row_box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($x0 - $x) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $step
  }
  set east [expr {$x + ($x1 - $x + $step - 1) / $step * $step}]
  set east_sites [expr {($end - $east) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east $y $orient HORIZONTAL $east_sites $step
  }
}

puts [format "keep-out: %.3f %.3f %.3f %.3f um" {*}[lmap value $box {expr {$value / double($dbu)}}]]
