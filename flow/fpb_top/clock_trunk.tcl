# The flow sources this inside a procedure, and the procedures below share these.
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::db [ord::get_db]
set block $::block
set dbu $::dbu
set core [$block getCoreArea]

proc micron {value} {
  expr {round($value * $::dbu)}
}

# A buffer that falls in a fence joins the fence's group, so that legalization keeps it there.
proc place_buffer {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus PLACED
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {[micron $x] >= [$box xMin] && [micron $x] < [$box xMax] && [micron $y] >= [$box yMin] && [micron $y] < [$box yMax]} {
        $group addInst $inst
        return $inst
      }
    }
  }
  return $inst
}

proc drive {inst net} {
  [$inst findITerm A] connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

set root [[$block findBTerm clk] getNet]

# slice clock pins and the quad centre between them
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fpb_slice"} {
    set pin [$inst findITerm clk]
    if {$pin ne "NULL" && [$pin getNet] eq $root} {
      lappend slice_pins $pin
    }
  }
}
if {[llength $slice_pins] != 4} {
  utl::error FLW 140 "[llength $slice_pins] slice clock pins on clk, 4 expected"
}
set xs {}
set ys {}
foreach pin $slice_pins {
  lappend xs [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0 / $dbu}]
  lappend ys [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2.0 / $dbu}]
}
set west [tcl::mathfunc::min {*}$xs]
set east [tcl::mathfunc::max {*}$xs]
set hub_x [expr {($west + $east) / 2}]
set hub_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]

# The spine's lower half below the fill broadcast's second stage holds the hub, which the trunk reaches up the
# plain channel. The channel holds no cells, so one strong buffer at its south mouth drives the whole run.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set strip_y [expr {[$core yMin] / double($dbu) + 4.32}]
set spine_low [expr {[tcl::mathfunc::min {*}$ys] + 4.32}]

set loads [$root getITerms]
set trunk_port [place_buffer clk_trunk_port BUFx12f_ASAP7_75t_L $port_x $strip_y]
set trunk_mouth [place_buffer clk_trunk_mouth BUFx24_ASAP7_75t_L $hub_x $strip_y]
set hub_tree [place_buffer clk_hub_tree BUFx16f_ASAP7_75t_L $hub_x $spine_low]
set arm_west [place_buffer clk_arm_buffer_west BUFx12f_ASAP7_75t_L $west $hub_y]
set arm_east [place_buffer clk_arm_buffer_east BUFx12f_ASAP7_75t_L $east $hub_y]

drive $trunk_port $root
set net [new_net clk_trunk]
[$trunk_port findITerm Y] connect $net
drive $trunk_mouth $net
set channel [new_net clk_channel]
[$trunk_mouth findITerm Y] connect $channel
drive $hub_tree $channel

# H-tree: the hub feeds an arm buffer midway between the two slice pins on each side
set net [new_net clk_htree]
[$hub_tree findITerm Y] connect $net
drive $arm_west $net
drive $arm_east $net
set arms [dict create $west [list $arm_west [new_net clk_arm_west]] $east [list $arm_east [new_net clk_arm_east]]]
dict for {x arm} $arms {
  lassign $arm inst net
  [$inst findITerm Y] connect $net
}

# The top's own sinks lie around the quad, and one tree over the whole die came out 13 to 18 buffers deep. They are
# split into five regions, the west region, the north, east and south strips and the spine, each with a buffer at
# the hub whose net the tree builder makes a tree of.
set ::quad_west [tcl::mathfunc::min {*}[lmap pin $slice_pins {[[$pin getInst] getBBox] xMin}]]
set ::quad_east [tcl::mathfunc::max {*}[lmap pin $slice_pins {[[$pin getInst] getBBox] xMax}]]
set ::quad_north [tcl::mathfunc::max {*}[lmap pin $slice_pins {[[$pin getInst] getBBox] yMax}]]
set ::quad_south [tcl::mathfunc::min {*}[lmap pin $slice_pins {[[$pin getInst] getBBox] yMin}]]
proc region {x y} {
  if {$x < $::quad_west} {
    return west
  } elseif {$x > $::quad_east} {
    return east
  } elseif {$y > $::quad_north} {
    return north
  } elseif {$y < $::quad_south} {
    return south
  }
  return spine
}

# sinks by region, and each region's centre
set members [dict create]
foreach pin $loads {
  if {[lsearch -exact $slice_pins $pin] >= 0} {
    set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0 / $dbu}]
    set net [lindex [dict get $arms [expr {abs($x - $west) < abs($x - $east) ? $west : $east}]] 1]
    $pin disconnect
    $pin connect $net
  } else {
    lassign [[$pin getInst] getLocation] x y
    dict lappend members [region $x $y] $pin
  }
}

# Each region is fed from a buffer at the hub, or for the south strip at the channel's south mouth, through a
# repeater every 80 um at most, first along the spine and then across to the region's centre. The north strip is
# reached up the plain channel, whose repeaters keep to its centre line and join its region, to a repeater at its
# north mouth. The tree builder builds each region's tree from its last repeater.
set hubs {}
set feeds {}
set repeaters {}
set offset -15
dict for {name pins} $members {
  set centre_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]] / double([llength $pins]) / $dbu}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]] / double([llength $pins]) / $dbu}]
  if {$name eq "south"} {
    set hub [place_buffer clk_hub_$name BUFx16f_ASAP7_75t_L [expr {$hub_x + 6}] $strip_y]
    drive $hub [$block findNet clk_trunk]
    set points [list [list $centre_x $strip_y]]
  } else {
    set hub [place_buffer clk_hub_$name BUFx16f_ASAP7_75t_L [expr {$hub_x + $offset}] $spine_low]
    incr offset 6
    drive $hub $channel
    if {$name eq "north"} {
      set points [list [list $hub_x [expr {$::quad_north / double($dbu) + 4.32}]] [list $centre_x $centre_y]]
    } else {
      set points [list [list $centre_x $spine_low] [list $centre_x $centre_y]]
    }
  }
  set net [new_net clk_feed_$name]
  [$hub findITerm Y] connect $net
  lappend feeds [$net getName]
  set x [expr {[lindex [$hub getLocation] 0] / double($dbu)}]
  set y [expr {[lindex [$hub getLocation] 1] / double($dbu)}]
  set count 0
  foreach point $points {
    lassign $point to_x to_y
    set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
    set steps [expr {max(1, int(ceil($length / 80.0)))}]
    for {set i 1} {$i <= $steps} {incr i} {
      set repeater_x [expr {$x + ($to_x - $x) * $i / $steps}]
      if {$name eq "north" && $to_x == $hub_x} {
        set repeater_x $hub_x
      }
      set repeater [place_buffer clk_repeater_${name}_[incr count] BUFx16f_ASAP7_75t_L \
        $repeater_x [expr {$y + ($to_y - $y) * $i / $steps}]]
      drive $repeater $net
      set net [new_net clk_feed_${name}_$count]
      [$repeater findITerm Y] connect $net
      lappend feeds [$net getName]
      lappend repeaters $repeater
    }
    set x $to_x
    set y $to_y
  }
  set feeds [lrange $feeds 0 end-1]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  dict set hubs $name [list $hub $net]
  puts [format "clock trunk: region %s, %d sinks, centre (%.1f, %.1f) um, %d repeaters" $name [llength $pins] \
    $centre_x $centre_y $count]
}

# The trunk and H-tree keep their places and run on the upper layers at twice the width and spacing.
detailed_placement
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name [concat {clk_trunk clk_channel clk_htree clk_arm_west clk_arm_east} $feeds] {
  assign_ndr -ndr clock_trunk -net $name
}
source $::env(NET_LAYERS_HOOK)
route_on_layers M6-M7 [concat {clk_channel clk_htree} $feeds]
set trunk_cells [concat [list $trunk_port $trunk_mouth $hub_tree $arm_west $arm_east] $repeaters \
  [lmap {name hub} $hubs {lindex $hub 0}]]
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  puts [format "clock trunk: %s %s at (%.1f, %.1f) um" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]

# The trees behind the top's clock gates are built first, so that the region trees and the APB clock's tree,
# built next, are balanced against them.
set gated {}
foreach net [concat [lmap {name hub} $hubs {lindex $hub 1}] [list [$block findNet pclk]]] {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated
set tree_nets [concat [lmap {name hub} $hubs {[lindex $hub 1] getName}] pclk]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "clock trunk: [llength $gated] gated trees built, the tree builder takes [llength $tree_nets] nets next"
