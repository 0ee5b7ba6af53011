# The stock floorplan step repairs timing after this script in a session without the don't-use list.
set_dont_use $::env(DONT_USE_CELLS)

# The core is sized from the netlist with every flop counted as its scan twin, because scan_swap.tcl swaps them
# right after the floorplan and utilization is judged on the placed design.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# core outline
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap]
set target [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set width [expr {floor($::env(CORE_WIDTH_UM) / $site_width) * $site_width}]

# Taps stand in every row, two end caps and one every tap distance, so their area follows the height.
set height 100.0
for {set i 0} {$i < 20} {incr i} {
  set rows [expr {int(ceil($height / $row_height))}]
  set taps_per_row [expr {2 + ceil($width / $::env(TAP_DISTANCE_UM))}]
  set tap_total [expr {$rows * $taps_per_row * $tap_area}]
  set height [expr {($cell_area + $macro_area + $tap_total) / $target / $width}]
}
set rows [expr {2 * int(ceil($height / $row_height / 2))}]
set height [expr {$rows * $row_height}]

# Two rows and 18 sites of margin to the die edge leave room for the pins.
set margin_x [expr {18 * $site_width}]
set margin_y [expr {2 * $row_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

puts [format "core size: cells %.0f um2 with scan, macros %.0f um2, taps %.0f um2" $cell_area $macro_area $tap_total]
puts [format "core size: %.3f x %.3f um (%d rows) for %.0f%% utilization" $width $height $rows $::env(TARGET_UTILIZATION)]
