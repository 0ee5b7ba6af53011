set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set north_west [[$block findInst u_slice0] getBBox]
set north_east [[$block findInst u_slice1] getBBox]
set south_east [[$block findInst u_slice3] getBBox]

# Only registers keep their module's name in the flat netlist. A fence takes a module's registers and the gates
# whose every load is already in it, so that the registers' own input logic goes along with them. Its region is
# one or more boxes, each x0 y0 x1 y1.
proc fence {name pattern boxes} {
  set block [ord::get_db_block]
  set members [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict set members $inst 1
      lappend queue $inst
    }
  }
  if {![llength $queue]} {
    utl::error FLW 240 "no cell matches $pattern for the fence $name"
  }
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if {![$source isOutputSignal] || [dict exists $members $driver] ||
            [regexp {^(DFF|SDF|ICG)} [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
          continue
        }
        set inside 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          if {[llength [[$output getNet] getBTerms]]} {
            set inside 0
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set inside 0
            }
          }
        }
        if {$inside} {
          dict set members $driver 1
          lappend queue $driver
        }
      }
    }
  }

  # Members stay inside, and repair and clock buffers may stand there too. An exclusive fence across the display
  # pins made the buffers of the display outputs zigzag 120 um around it.
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  foreach box $boxes {
    puts [format "fence %s: %d cells, box %.3f %.3f %.3f %.3f um" $name [dict size $members] \
      {*}[lmap value $box {expr {$value / double([$block getDbUnitsPerMicron])}}]]
  }
}

# The fill broadcast's first stage stands at the channel's north mouth, below the arbiter's output register, and
# its second at the quad centre in the spine, beside the slices' fill pins. The plain channel between them holds
# no cells, so the first stage drives the wires down it through strong buffers beside it, which its fence holds.
set channel [expr {([$north_west xMax] + [$north_east xMin]) / 2}]
set mouth [list [expr {$channel - 16 * $dbu}] [$north_west yMax] [expr {$channel + 16 * $dbu}] \
  [expr {[$north_west yMax] + 16 * $dbu}]]
fence fill1 u_fill_pipe1.* [list $mouth]
set spine [expr {([$north_west yMin] + [$south_east yMax]) / 2}]
fence fill2 u_fill_pipe2.* [list [list [expr {$channel - 12 * $dbu}] [expr {$spine - 6 * $dbu}] \
  [expr {$channel + 12 * $dbu}] [expr {$spine + 6 * $dbu}]]]

# The read arbiter stands in the north strip around the fill broadcast's first stage, beside the AXI read pins, so
# that the handshakes with the DRAM are short and the long runs are the slices' registered requests.
set reach [expr {60 * $dbu}]
lassign $mouth x0 y0 x1 y1
fence arbiter u_arb.* [list \
  [list [expr {$channel - $reach}] $y0 $x0 [$core yMax]] \
  [list $x0 $y1 $x1 [$core yMax]] \
  [list $x1 $y0 [expr {$channel + $reach}] [$core yMax]]]

# Each eye's display merge stands in the east strip beside its half of the display pins.
set middle [expr {([$north_east yMin] + [$south_east yMax]) / 2}]
set reach [expr {60 * $dbu}]
fence merge0 u_merge0.* [list [list [$north_east xMax] $middle [$core xMax] [expr {$middle + $reach}]]]
fence merge1 u_merge1.* [list [list [$north_east xMax] [expr {$middle - $reach}] [$core xMax] $middle]]
