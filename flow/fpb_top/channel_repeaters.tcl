# The flow sources this inside a procedure: the names that the procedures below share are linked to globals.
foreach name {block db dbu group centre count sizes half inset segment row_height quad_west quad_east strip edge} {
  unset -nocomplain $name
  upvar #0 $name $name
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set north_west [[$block findInst u_slice0] getBBox]
set north_east [[$block findInst u_slice1] getBBox]
set south_west [[$block findInst u_slice2] getBBox]
set channel_west [$north_west xMax]
set channel_east [$north_east xMin]
set centre [expr {($channel_west + $channel_east) / 2}]

# The channel's placement blockages kept most of the global placement out of it. From here its region takes their
# place, and only the cells of its group may stand in it.
set halves [list \
  [list $channel_west [$north_west yMin] $channel_east [$north_west yMax]] \
  [list $channel_west [$south_west yMin] $channel_east [$south_west yMax]]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $channel_west - $dbu && [$box xMax] <= $channel_east + $dbu} {
    odb::dbBlockage_destroy $blockage
  }
}
set region [odb::dbRegion_create $block channel]
$region setRegionType EXCLUSIVE
foreach half $halves {
  odb::dbBox_create $region {*}$half
}
set group [odb::dbGroup_create $region channel]

set first [$block findGroup fill1]
set second [$block findGroup fill2]
if {$first eq "NULL" || $second eq "NULL"} {
  utl::error FLW 152 "the fill broadcast's stages have no fences"
}

# the loads of a net through buffers, and the buffers on the way
proc fanout {net} {
  set sinks {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL" &&
          ![$inst isDoNotTouch]} {
        lappend buffers $inst
        lappend queue [$output getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  list $sinks $buffers
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each repeater is sized for the wire and pins that it drives, with 0.2 fF/um for a wire among its neighbours.
proc repeater_master {load_ff} {
  foreach {limit master} {10 BUFx4f_ASAP7_75t_L 16 BUFx6f_ASAP7_75t_L 22 BUFx8_ASAP7_75t_L} {
    if {$load_ff <= $limit} {
      return $master
    }
  }
  return BUFx12f_ASAP7_75t_L
}

# A chain of repeaters down the channel's north half. PLACES are the y of each repeater, in the order in which the
# signal passes them; the last drives the far pins FAR, whose mean place gives its load. The chain's cells and nets
# are kept as they are by the later repairs.
proc repeat_along {net places far} {
  global block db group centre dbu count sizes
  set far_x [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex [pin_place $sink] 0}]] / double([llength $far])}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex [pin_place $sink] 1}]] / double([llength $far])}]
  set input $net
  set kept {}
  foreach y $places next [concat [lrange $places 1 end] [list {}]] {
    if {$next eq ""} {
      set load [expr {(abs($far_x - $centre) + abs($far_y - $y)) / $dbu * 0.2 + 0.6 * [llength $far]}]
    } else {
      set load [expr {abs($next - $y) / $dbu * 0.2 + 0.6}]
    }
    set master [repeater_master $load]
    set inst [odb::dbInst_create $block [$db findMaster $master] channel_repeater_[incr count]]
    $inst setLocation $centre [expr {round($y)}]
    $inst setPlacementStatus PLACED
    $group addInst $inst
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block channel_net_$count]
    [$inst findITerm Y] connect $output
    lappend kept $inst $output
    set input $output
    dict incr sizes $master
  }
  foreach sink $far {
    $sink disconnect
    $sink connect $input
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# the place of a pin: a block's pin by its shape, a cell's by the cell
proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return [centre_of [$iterm getBBox]]
  }
  return [$inst getLocation]
}

# the buffers that the placement put on a net go, and their loads join the net
proc remove_buffers_of {net buffers} {
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  llength $buffers
}

# Each chain has a repeater at each end of the channel's north half, 2 um inside it, so that no repair buffer is
# needed in the fences at its mouths, and one more for each further full segment between them. Neighbouring chains
# step over 48 rows, so that their pins do not crowd one place.
set segment [expr {$::env(CHANNEL_SEGMENT_UM) * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set inset [expr {2 * $dbu}]
set half [lindex $halves 0]
proc chain_places {index} {
  global half inset segment row_height
  set step [expr {($index % 48) * $row_height}]
  set entry [expr {[lindex $half 3] - $inset - $step}]
  set exit [expr {[lindex $half 1] + $inset + $step}]
  set between [expr {max(0, int(ceil(($entry - $exit) / double($segment))) - 1)}]
  set places [list $entry]
  for {set i 1} {$i <= $between} {incr i} {
    lappend places [expr {round($entry + ($exit - $entry) * $i / double($between + 1) + $step - 24 * $row_height)}]
  }
  lappend places $exit
}

# The second hop of the fill broadcast runs from the first stage's fence at the channel's north mouth to the second
# stage's fence at the quad centre. Each net gets a chain to the second stage's pins.
set count 0
set sizes [dict create]
set nets 0
set pins 0
set removed 0
set sources {}
foreach source [$first getInsts] {
  if {[string match BUF* [[$source getMaster] getName]]} {
    continue
  }
  foreach driver [$source getITerms] {
    set net [$driver getNet]
    if {[$driver isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend sources $net
    }
  }
}
foreach net $sources {
  lassign [fanout $net] sinks buffers
  set far [lmap sink $sinks {expr {[[$sink getInst] getGroup] eq $second ? $sink : [continue]}}]
  if {![llength $far]} {
    continue
  }
  incr removed [remove_buffers_of $net $buffers]
  repeat_along $net [chain_places $nets] $far
  incr nets
  incr pins [llength $far]
}
if {!$nets} {
  utl::error FLW 153 "no net of the fill broadcast's second hop was found"
}
puts "plain channel: $nets nets of the fill broadcast's second hop to $pins pins, $removed buffers removed"

# Every other net between the north strip and the spine runs along the channel's north half, whether from the
# strip's registers to the slices' ports and the spine or back: the read arbiter's requests and grants, the slices'
# requests and the scan chains' hops. They are found by their connections through buffers: a driver above the
# north slices and pins at or below their port edge, or the other way round, both within the quad's width. Each
# gets a chain like the fill broadcast's, run north to south or south to north.
set quad_west [[$block findInst u_slice0] getBBox]
set quad_west [$quad_west xMin]
set quad_east [[$block findInst u_slice1] getBBox]
set quad_east [$quad_east xMax]
set strip [$north_west yMax]
set edge [expr {[$north_west yMin] + 5 * $dbu}]
proc zone {place} {
  global quad_west quad_east strip edge
  lassign $place x y
  if {$x < $quad_west || $x > $quad_east} {
    return ""
  } elseif {$y > $strip} {
    return north
  } elseif {$y < $edge} {
    return spine
  }
  return ""
}
set down 0
set up 0
set crossing_pins 0
# Nets are taken by name, since removing a chain's buffers destroys nets further down the list.
foreach name [lmap net [$block getNets] {$net getName}] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set source [$driver getInst]
  if {[string match BUF* [[$source getMaster] getName]] || [$source getGroup] eq $group} {
    continue
  }
  set from [zone [pin_place $driver]]
  if {$from eq ""} {
    continue
  }
  set to [expr {$from eq "north" ? "spine" : "north"}]
  lassign [fanout $net] sinks buffers
  if {[llength [lmap sink $sinks {expr {[[$sink getInst] isDoNotTouch] ? $sink : [continue]}}]]} {
    continue
  }
  set far [lmap sink $sinks {expr {[zone [pin_place $sink]] eq $to ? $sink : [continue]}}]
  if {![llength $far]} {
    continue
  }
  incr removed [remove_buffers_of $net $buffers]
  set places [chain_places $nets]
  if {$from eq "spine"} {
    set places [lreverse $places]
    incr up
  } else {
    incr down
  }
  repeat_along $net $places $far
  incr nets
  incr crossing_pins [llength $far]
}
puts "plain channel: $down nets from the north strip to the spine and $up back, to $crossing_pins pins"
puts "plain channel: $nets nets in all, $removed buffers removed,\
  $count repeaters ([join [lmap {master number} $sizes {format "%d %s" $number $master}] {, }])"
