set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc snap {value origin step} {
  expr {$origin + ($value - $origin) / $step * $step}
}

# Macros go in by place_macro, which moves each by less than a track pitch until its pins lie on the tracks of
# their layers. Off the tracks the router finds no access to them.
proc place {inst orient x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 210 "no instance $name"
  }
  return $inst
}

# keep-out, made before the macros
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  utl::error FLW 211 "[llength $blockages] placement blockages before the macros, expected the keep-out alone"
}
set keepout [[lindex $blockages 0] getBBox]

# The quad stands on the south strip, with the spine between its rows and the channel between its columns. Its west
# edge lies 5 um west of the keep-out, which puts the keep-out in the spine between u_slice0 and u_slice2 and clear
# of the slices' clock pins at the middle of their port edges.
set slice_width [[$db findMaster fpb_slice] getWidth]
set slice_height [[$db findMaster fpb_slice] getHeight]
set strip [expr {int(ceil($::env(SOUTH_STRIP_UM) * $dbu / double($row_height))) * $row_height}]
set spine [expr {int(ceil($::env(SPINE_UM) * $dbu / double($row_height))) * $row_height}]
set channel [expr {int($::env(CHANNEL_UM) * $dbu) / $site_width * $site_width}]
set south [snap [expr {[$die yMin] + $strip}] [$core yMin] $row_height]
set north [expr {$south + $slice_height + $spine}]
set west [snap [expr {[$keepout xMin] - 5 * $dbu}] [$core xMin] $site_width]
set east [expr {$west + $slice_width + $channel}]

place [instance u_slice0] R0 $west $north
place [instance u_slice1] MY $east $north
place [instance u_slice2] MX $west $south
place [instance u_slice3] R180 $east $south

if {[$keepout xMin] < $west || [$keepout xMax] > $west + $slice_width ||
    [$keepout yMin] < $south + $slice_height || [$keepout yMax] > $north} {
  utl::error FLW 212 "the keep-out does not lie in the spine between u_slice0 and u_slice2"
}
set east_strip [expr {[$die xMax] - $east - $slice_width}]
if {$east_strip < $::env(SOUTH_STRIP_UM) * $dbu} {
  utl::error FLW 213 "the east strip is [expr {$east_strip / double($dbu)}] um, narrower than the south strip"
}

# plain channel, beside the slices only, so that the quad centre keeps its cells
foreach y [list $south $north] {
  odb::dbBlockage_create $block [expr {$west + $slice_width}] $y $east [expr {$y + $slice_height}]
}

# The row-window SRAMs of each eye stand in a row of three with their pins to the west, where the pyramid logic
# lies, and a pin channel west of each. The eye's mesh SRAM ends the row, mirrored so that its pins face the
# corridor to the spine and the arbiter. Eye 0 lines up with the north slices' far edge, eye 1 with the south
# slices' far edge.
set gap [expr {10 * $dbu}]
set corridor [expr {20 * $dbu}]
set window [$db findMaster fakeram7_2048x39]
set mesh [$db findMaster fakeram_256x128]
set row_width [expr {3 * [$window getWidth] + [$mesh getWidth] + 3 * $gap}]
set start [snap [expr {$west - $corridor - $row_width}] [$core xMin] $site_width]
foreach eye {0 1} {
  set x $start
  foreach buffer {0 1 2} {
    if {$eye == 0} {
      set y [snap [expr {$north + $slice_height - [$window getHeight]}] [$core yMin] $row_height]
    } else {
      set y $south
    }
    place [instance u_cam.u_pyr$eye.u_rowbuf$buffer.u_ram] R0 $x $y
    set x [snap [expr {$x + [$window getWidth] + $gap + $site_width - 1}] [$core xMin] $site_width]
  }
  if {$eye == 0} {
    set y [snap [expr {$north + $slice_height - [$mesh getHeight]}] [$core yMin] $row_height]
  } else {
    set y $south
  }
  place [instance u_mesh.u_ram$eye.u_ram] MY $x $y
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-32s %-5s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
