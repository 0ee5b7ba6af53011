# The grid script holds the M7-M8 and M8-M9 crossings to 16 cuts. With each slice drawing the power of its own run,
# the static drop at the slices was then 2.34% on VDD and 2.28% on VSS against 2% (run r71), and with full arrays
# built by the grid script it was 1.98% and 1.96% (r72); but the grid script runs before placement, and there the
# full arrays moved the placement and routing as a whole (r72 missed hold on 194 AXI read inputs). So once routed,
# each such crossing gets the full array of cuts that it holds, in the same footprint: M8 and M9 carry no signal, and
# the cuts stay inside the straps' own shapes, so that no signal's wire or space changes.
proc full_via {block via} {
  set params [$via getViaParams]
  set box [$via getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set cut_x [$params getXCutSize]
  set cut_y [$params getYCutSize]
  set space_x [$params getXCutSpacing]
  set space_y [$params getYCutSpacing]
  # the least enclosure of the cuts in either metal, from the via rule that made the crossing
  set least_x 0
  set least_y 0
  set rule [$via getViaGenerateRule]
  if {$rule ne "NULL"} {
    for {set i 0} {$i < [$rule getViaLayerRuleCount]} {incr i} {
      set layer_rule [$rule getViaLayerRule $i]
      if {[[$layer_rule getLayer] getType] ne "ROUTING"} {
        continue
      }
      lassign [$layer_rule getEnclosure] x y
      set least_x [expr {max($least_x, $x)}]
      set least_y [expr {max($least_y, $y)}]
    }
  }
  set cols [expr {($width - 2 * $least_x + $space_x) / ($cut_x + $space_x)}]
  set rows [expr {($height - 2 * $least_y + $space_y) / ($cut_y + $space_y)}]
  if {$cols * $rows <= [$params getNumCutCols] * [$params getNumCutRows]} {
    return ""
  }
  set name [format "%s_full_%d_%d" [$via getName] $rows $cols]
  set full [$block findVia $name]
  if {$full eq "NULL"} {
    # the same footprint in both metals, with the cuts in its middle
    set enclosure_x [expr {($width - $cols * $cut_x - ($cols - 1) * $space_x) / 2}]
    set enclosure_y [expr {($height - $rows * $cut_y - ($rows - 1) * $space_y) / 2}]
    $params setNumCutRows $rows
    $params setNumCutCols $cols
    $params setXBottomEnclosure $enclosure_x
    $params setYBottomEnclosure $enclosure_y
    $params setXTopEnclosure $enclosure_x
    $params setYTopEnclosure $enclosure_y
    set full [odb::dbVia_create $block $name]
    $full setViaParams $params
    if {$rule ne "NULL"} {
      $full setViaGenerateRule $rule
    }
    set new_box [$full getBBox]
    if {[$new_box xMax] - [$new_box xMin] != $width || [$new_box yMax] - [$new_box yMin] != $height} {
      utl::error FLW 147 "$name does not keep the footprint of [$via getName]"
    }
  }
  return $full
}

set block [ord::get_db_block]
set replaced [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {![regexp {^via(7_8|8_9)_} [$via getName]]} {
        continue
      }
      set full [full_via $block $via]
      if {$full eq ""} {
        continue
      }
      lassign [$box getViaXY] x y
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $full $x $y $shape
      dict incr replaced [$full getName]
    }
  }
}
dict for {name count} $replaced {
  puts "grid vias: $count crossings get $name"
}
if {[dict size $replaced] == 0} {
  utl::error FLW 146 "no M7-M8 or M8-M9 crossing of the grid was found"
}
