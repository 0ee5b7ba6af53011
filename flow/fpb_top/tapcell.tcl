source [file dirname [info script]]/../scripts/tapcell.tcl

# The plain channel's rows, between the slices' row halos, hold the repeaters and clock buffers of the nets along it,
# with a tap at both ends. Tapcell drops row pieces narrower than 14 um, so the channel's rows are made afterwards,
# and the rows and taps elsewhere stay as they are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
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
    if {$y + $row_height > [$slice yMin] - $halo_y && $y < [$slice yMax] + $halo_y} {
      set beside 1
    }
  }
  if {!$beside} {
    continue
  }
  set index [expr {($y - [$core yMin]) / $row_height}]
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  foreach other [$block getRows] {
    set box [$other getBBox]
    if {[$box yMin] == $y && [$box xMax] > $x0 && [$box xMin] < $x1} {
      utl::error FLW 150 "row [$other getName] already lies in the plain channel at [expr {$y / double($dbu)}] um"
    }
  }
  odb::dbRow_create $block CHANNEL_ROW_$index $site $x0 $y $orient HORIZONTAL $sites $site_width
  foreach {name x} [list TAP_CHANNEL_${index}_W $x0 TAP_CHANNEL_${index}_E [expr {$x1 - [$tap getWidth]}]] {
    set inst [odb::dbInst_create $block $tap $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  incr count
}
if {!$count} {
  utl::error FLW 151 "the plain channel has no rows"
}
puts [format "plain channel: %d rows of %d sites from %.3f to %.3f um" $count $sites [expr {$x0 / double($dbu)}] \
  [expr {$x1 / double($dbu)}]]
