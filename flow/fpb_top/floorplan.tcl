# The stock floorplan step repairs timing after this script in a session without the don't-use list.
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# site grid
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc rows {microns} {
  upvar row_height row_height dbu dbu
  expr {int(ceil($microns * $dbu / double($row_height)))}
}

# The outline is two slices tall with the spine between them and a strip above and below, in whole rows, and one
# and a half times as wide.
set slice [$db findMaster fpb_slice]
if {[$slice getHeight] % $row_height} {
  utl::error FLW 201 "the slice is [$slice getHeight] units tall, no whole number of rows"
}
set height_rows [expr {2 * [$slice getHeight] / $row_height + [rows $::env(SPINE_UM)] \
  + [rows $::env(SOUTH_STRIP_UM)] + [rows $::env(NORTH_STRIP_UM)]}]
if {$height_rows % 2} {
  incr height_rows
}
set height [expr {$height_rows * $row_height}]
set width [expr {3 * $height / 2}]

# Two rows and 18 sites of margin to the die edge leave room for the pins.
set margin_x [expr {18 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_width [expr {($width - 2 * $margin_x) / $site_width * $site_width}]
set core_height [expr {$height - 2 * $margin_y}]

proc microns {units} {
  upvar dbu dbu
  format %.3f [expr {$units / double($dbu)}]
}
set ::env(DIE_AREA) "0 0 [microns $width] [microns $height]"
set ::env(CORE_AREA) "[microns $margin_x] [microns $margin_y] [microns [expr {$margin_x + $core_width}]] \
  [microns [expr {$margin_y + $core_height}]]"

puts "outline: slice [microns [$slice getWidth]] x [microns [$slice getHeight]] um"
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
