set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAMs by their wrapper instance
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set path [split [regsub {[./]u_ram$} [$inst getName] {}] {./}]
  dict set srams [lindex $path end] $inst
}

# Facing pairs from west to east. Each pair's previous-row or window macros sit together, and the level-0 banks
# lie at the east end, nearest the fill pins.
set pairs {
  {u_row1 u_row2}
  {u_win1 u_win2}
  {u_win0_00 u_win0_01}
  {u_win0_10 u_win0_11}
}
set expected [lsort [concat {*}$pairs]]
if {[lsort [dict keys $srams]] ne $expected} {
  utl::error FLW 101 "SRAMs found: [lsort [dict keys $srams]], expected: $expected"
}

# The row stands flush with the north and side edges of the core, with one pin channel inside each pair. The
# pins of fakeram_256x128 lie on its west edge with clk, ce, we and addr at the north end, so R180 (west macro)
# and MX (east macro) turn the pin edges towards each other and bring clk, ce, we and addr to the south end.
set first [dict get $srams [lindex $pairs 0 0]]
set width [[$first getMaster] getWidth]
set height [[$first getMaster] getHeight]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set spare [expr {[$core dx] - 8 * $width}]
set channel [expr {$spare / 4 / $site_width * $site_width}]
set y [expr {[$core yMax] - $height}]

# Turned over, the macros' M4 pins lie on the horizontal M4 tracks only at every other step of the grid, so the row
# drops by up to one track pitch until they do; off the tracks the router finds no access to any of them.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$grid getGridPatternY 0] track_origin track_count track_step
set pin_box [lindex [[lindex [[lindex [[$first getMaster] getMTerms] 0] getMPins] 0] getGeometry] 0]
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set y [expr {$y - ($y + $height - $pin_center - $track_origin) % $track_step}]

set x [$core xMin]
foreach pair $pairs {
  lassign $pair west east
  set inst [dict get $srams $west]
  $inst setOrient R180
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $channel}]
  if {$east eq [lindex $pairs end end]} {
    set x [expr {[$core xMax] - $width}]
  }
  set inst [dict get $srams $east]
  $inst setOrient MX
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
}

foreach name [concat {*}$pairs] {
  set box [[dict get $srams $name] getBBox]
  puts [format "sram %-10s %-5s at %8.3f %8.3f" $name [[dict get $srams $name] getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
