source [file dirname [info script]]/../scripts/tapcell.tcl

# The plain channel's rows, between the slices' row halos and beside the slices alone, hold the repeaters and clock
# buffers of the nets along it. Tapcell drops row pieces narrower than 14 um, so the channel's rows are made here,
# under the channel's placement blockages, and get their taps once the cells are placed, so that the global placement
# sees neither and places every other cell as it did without them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set west [[$block findInst u_slice0] getBBox]
set east [[$block findInst u_slice1] getBBox]
set south [[$block findInst u_slice2] getBBox]
set x0 [expr {[$core xMin] + ([$west xMax] + $halo_x - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
set x1 [expr {[$core xMin] + ([$east xMin] - $halo_x - [$core xMin]) / $site_width * $site_width}]
set sites [expr {($x1 - $x0) / $site_width}]

set count 0
for {set y [$core yMin]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
  set beside 0
  foreach slice [list $west $south] {
    if {$y >= [$slice yMin] && $y + $row_height <= [$slice yMax]} {
      set beside 1
    }
  }
  if {!$beside} {
    continue
  }
  set index [expr {($y - [$core yMin]) / $row_height}]
  foreach other [$block getRows] {
    set box [$other getBBox]
    if {[$box yMin] == $y && [$box xMax] > $x0 && [$box xMin] < $x1} {
      utl::error FLW 150 "row [$other getName] already lies in the plain channel at [expr {$y / double($dbu)}] um"
    }
  }
  odb::dbRow_create $block CHANNEL_ROW_$index $site $x0 $y [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $sites \
    $site_width
  incr count
}
if {!$count} {
  utl::error FLW 151 "the plain channel has no rows"
}
puts [format "plain channel: %d rows of %d sites from %.3f to %.3f um" $count $sites [expr {$x0 / double($dbu)}] \
  [expr {$x1 / double($dbu)}]]
