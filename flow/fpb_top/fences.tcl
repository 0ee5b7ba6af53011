set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set north_west [[$block findInst u_slice0] getBBox]
set north_east [[$block findInst u_slice1] getBBox]
set south_east [[$block findInst u_slice3] getBBox]

# Only registers keep their module's name in the flat netlist. A fence takes a module's registers and the gates
# whose every load is already in it, so that the registers' own input logic goes along with them.
proc fence {name pattern x0 y0 x1 y1} {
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

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict keys $members] {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells in %.3f %.3f %.3f %.3f um" $name [dict size $members] \
    {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double([$block getDbUnitsPerMicron])}}]]
}

# The read arbiter stands in the north strip at the top of the plain channel, beside the AXI read pins, so that
# the handshakes with the DRAM are short and the long runs are the slices' registered requests.
set channel [expr {([$north_west xMax] + [$north_east xMin]) / 2}]
set reach [expr {60 * $dbu}]
fence arbiter u_arb.* [expr {$channel - $reach}] [$north_west yMax] [expr {$channel + $reach}] [$core yMax]

# Each eye's display merge stands in the east strip beside its half of the display pins.
set middle [expr {([$north_east yMin] + [$south_east yMax]) / 2}]
set reach [expr {60 * $dbu}]
fence merge0 u_merge0.* [$north_east xMax] $middle [$core xMax] [expr {$middle + $reach}]
fence merge1 u_merge1.* [$north_east xMax] [expr {$middle - $reach}] [$core xMax] $middle
