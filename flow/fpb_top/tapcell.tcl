set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The plain channel's rows, between the slices' row halos, hold the repeaters and clock buffers of the nets along it,
# so they keep their taps. Other row pieces narrower than 14 um, such as the pin channels between facing SRAMs, are
# dropped, since they are too narrow for useful cells.
set channel_rows [expr {$::env(CHANNEL_UM) - 2 * $::env(MACRO_ROWS_HALO_X)}]
tapcell \
  -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width [expr {$channel_rows - 1}]

# every narrow row must lie in the channel
set west [[$block findInst u_slice0] getBBox]
set east [[$block findInst u_slice1] getBBox]
set count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= 14 * $dbu} {
    continue
  }
  if {[$box xMin] < [$west xMax] || [$box xMax] > [$east xMin]} {
    utl::error FLW 150 "row [$row getName] is [expr {[$box dx] / double($dbu)}] um wide outside the plain channel"
  }
  incr count
}
if {!$count} {
  utl::error FLW 151 "the plain channel has no rows"
}
puts "plain channel: $count rows"
