set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set north_west [[$block findInst u_slice0] getBBox]
set north_east [[$block findInst u_slice1] getBBox]
set south_west [[$block findInst u_slice2] getBBox]
set channel_west [$north_west xMax]
set channel_east [$north_east xMin]
set centre [expr {($channel_west + $channel_east) / 2}]
# The flow sources this inside a procedure, and the zones below share these.
set ::quad [list [$north_west xMin] [$south_west yMin] [$north_east xMax] [$north_west yMax]]
set ::spine [list [$south_west yMax] [$north_west yMin]]

# The channel's placement blockages kept the global placement out of it. From here its region takes their place,
# and only the cells of its group may stand in it.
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

proc zone {x y} {
  lassign $::quad west south east north
  lassign $::spine spine_south spine_north
  if {$x < $west || $x > $east} {
    return outside
  } elseif {$y > $north} {
    return north
  } elseif {$y < $south} {
    return south
  } elseif {$y < $spine_north && $y > $spine_south} {
    return spine
  }
  return quad
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Repeaters go on every net whose pins all lie within reach of the channel and that joins the north or south strip
# to the spine, which its route can only do along the channel.
set reach [expr {$::env(CHANNEL_REACH_UM) * $dbu}]
set segment [expr {$::env(CHANNEL_SEGMENT_UM) * $dbu}]
set crossings {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set loads {}
  set inside 1
  foreach iterm [$net getITerms] {
    lassign [centre_of [$iterm getBBox]] x y
    if {abs($x - $centre) > $reach} {
      set inside 0
      break
    }
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm $x $y]
    }
  }
  if {!$inside || $driver eq "" || [llength [$net getBTerms]]} {
    continue
  }
  set from [zone {*}$driver]
  set far [lmap load $loads {
    set to [zone {*}[lrange $load 1 2]]
    expr {[lsort [list $from $to]] in {{north spine} {south spine}} ? $load : [continue]}
  }]
  if {[llength $far]} {
    lappend crossings [list $net $driver $far]
  }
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

# A net gets a repeater at each end of the channel, so that no repair buffer is needed in the fences at its
# mouths, and one more for each further full segment between them. The repeaters of neighbouring nets are staggered
# over 64 rows, so that their pins do not crowd one place. The nets from the first repeater on are kept as they are.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set inset [expr {2 * $dbu}]
set spread [expr {3 * $row_height / 4}]
set count 0
set sizes [dict create]
set index 0
foreach crossing [lsort -command {apply {{a b} {expr {[lindex $a 1 0] - [lindex $b 1 0]}}}} $crossings] {
  lassign $crossing net driver far
  set far_x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / double([llength $far])}]
  set driver_y [lindex $driver 1]
  set half [lindex $halves [expr {[zone $centre [expr {max($far_y, $driver_y)}]] eq "north" ? 0 : 1}]]
  set south [expr {[lindex $half 1] + $inset}]
  set north [expr {[lindex $half 3] - $inset}]
  set shift [expr {($index % 64) * $spread}]
  set middle [expr {(($index % 64) - 32) * $spread}]
  incr index
  if {$far_y > $driver_y} {
    set entry [expr {$south + $shift}]
    set exit [expr {$north - $shift}]
  } else {
    set entry [expr {$north - $shift}]
    set exit [expr {$south + $shift}]
  }
  set between [expr {max(0, int(ceil(abs($exit - $entry) / double($segment))) - 1)}]
  set places [list $entry]
  for {set i 1} {$i <= $between} {incr i} {
    lappend places [expr {round($entry + ($exit - $entry) * $i / double($between + 1) + $middle)}]
  }
  lappend places $exit
  set input $net
  set kept {}
  foreach y $places next [concat [lrange $places 1 end] [list {}]] {
    if {$next eq ""} {
      set load [expr {(abs($far_x - $centre) + abs($far_y - $y)) / $dbu * 0.2 + 0.6 * [llength $far]}]
    } else {
      set load [expr {abs($next - $y) / $dbu * 0.2 + 0.6}]
    }
    set master [repeater_master $load]
    set name channel_repeater_[incr count]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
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
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $input
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
}
puts "plain channel: [llength $crossings] nets, $count repeaters ([join [lmap {master number} $sizes {format "%d %s" $number $master}] {, }])"
