set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# The clock arrival at a pin is taken midway between its early and late rising edge.
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The slice's own mean insertion delay at SS, from its clock report, with the edge that the arm buffers give. The
# extraction after routing adds more to the regional trees than to the H-tree, so the slices' flops are aimed that
# much later than the estimate here balances them.
set channel [open $::env(SLICE_CLOCK_REPORT)]
set text [read $channel]
close $channel
if {![regexp -line {^clock slow from the top's arm: .* mean ([0-9.]+) ps} $text -> insertion]} {
  utl::error FLW 141 "no slow insertion delay from the top's arm in $::env(SLICE_CLOCK_REPORT)"
}
set ::slice_insertion [expr {$insertion - $::env(TOP_CLOCK_ALLOWANCE_PS)}]

# regions of the top's own sinks, as the trunk script drew them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [lmap cell [get_cells -filter "ref_name == fpb_slice"] {[$block findInst [get_full_name $cell]] getBBox}]
set ::quad_west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set ::quad_east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set ::quad_north [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set ::quad_south [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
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

# Every fifth flop of a region serves for its mean. The flow sources this inside a procedure, and the procedures
# share these.
set ::groups [dict create]
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [$pin instance]
  if {[get_property $cell ref_name] in {fpb_slice fakeram_256x128 fakeram7_2048x39} || [incr count] % 5} {
    continue
  }
  dict lappend ::groups [region {*}[[$block findInst [get_full_name $cell]] getLocation]] $pin
}
set ::slice_clocks [get_pins -of_objects [get_cells -filter "ref_name == fpb_slice"] -filter "name == clk"]

proc group_means {} {
  set means [dict create tree [expr {[mean [lmap pin $::slice_clocks {rise_arrival $pin slow}]] + $::slice_insertion}]]
  dict for {region pins} $::groups {
    set arrivals {}
    foreach pin $pins {
      set arrival [rise_arrival $pin slow]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    dict set means $region [mean $arrivals]
  }
  puts "clock balance: [join [lmap {name value} $means {format "%s %.1f ps" $name $value}] {, }]"
  return $means
}

# Clock buffers join no fence's group, and the detailed placement keeps cells of no group out of the fences. The
# leaf buffers of the north strip's fenced registers (the arbiter and the fill broadcast's first stage) stood 60 to
# 80 um west of their sinks, at the arbiter fence's edge, and their clock pins saw up to 103.5 ps of slew at TT
# against the limit of 60 (run r41). A tree buffer whose sinks lie mostly in one fence joins that fence's group and
# starts at their centre.
set joined 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match clkbuf_* [$buffer getName]] || [$buffer getGroup] ne "NULL"} {
    continue
  }
  set groups [dict create]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr sinks
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL"} {
      dict lappend groups $group [[$iterm getInst] getLocation]
    }
  }
  dict for {group places} $groups {
    if {2 * [llength $places] > $sinks} {
      set x [expr {round([mean [lmap place $places {lindex $place 0}]])}]
      set y [expr {round([mean [lmap place $places {lindex $place 1}]])}]
      $group addInst $buffer
      $buffer setLocation $x $y
      incr joined
    }
  }
}
puts "clock buffers: $joined joined the fence of their sinks"
detailed_placement
estimate_parasitics -placement

# Each region's sinks, and the slices' flops behind the H-tree, are brought to the latest of them at SS by delay
# buffers behind the hub buffer of that group, so that the channel's load stays as it was. A buffer adds about
# 18 ps there. Each group is judged by its estimate and the allowance that routing adds to it.
set hubs [get_cells clk_hub_*]
unset_dont_touch $hubs
set steps 0
for {set round 0} {$round < 3} {incr round} {
  set means [group_means]
  dict for {name allowance} $::env(CLOCK_REGION_ALLOWANCE_PS) {
    dict set means $name [expr {[dict get $means $name] + $allowance}]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {name value} $means {
    set count [expr {round(($target - $value) / 18.0)}]
    for {set i 0} {$i < $count} {incr i} {
      set hub [$block findInst clk_hub_$name]
      lassign [$hub getLocation] x y
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [[$hub findITerm Y] getNet] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.08}]] \
        -buffer_name clk_delay_$name -net_name clk_delay_$name
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  incr steps $added
  estimate_parasitics -placement
}

# The last delay buffer of a region drives its feed to the first repeater. A feed of more than 100 um gets a BUFx24,
# since a BUFx12f left a slew of 380 ps at the end of 205 um. The short feeds keep BUFx12f, since a BUFx24 there came
# out 6 to 20 ps slower.
foreach name [dict keys $means] {
  set feed [$block findNet clk_feed_$name]
  if {$feed ne "NULL"} {
    set driver [[$feed getFirstOutput] getInst]
    set box [$feed getTermBBox]
    set span [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]
    if {[string match clk_delay_* [$driver getName]] && $span > 100 * $dbu} {
      $driver swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    }
  }
}
estimate_parasitics -placement
set_dont_touch $hubs
if {$steps > 0} {
  set_dont_touch [get_cells clk_delay_*]
}
set means [group_means]
puts "clock balance: $steps delay buffers"

# The trees behind the top's clock gates are built apart from their region's tree, and hang on its leaves like
# registers, so their registers come out as much later as the gated tree is deep: the pyramid builder's were 47 ps
# after the west region's mean and set the domain's insertion delay (r85). A gate whose registers are more than
# 9 ps after its region's mean moves up the region's tree, to the net of its own branch that brings them closest to
# it; the walk ends at the net of the region's last trunk repeater.
proc gated_insts {gate} {
  set insts {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      } else {
        lappend insts [$inst getName]
      }
    }
  }
  return $insts
}
proc gated_mean {sample} {
  mean [lmap pin $sample {set arrival [rise_arrival $pin slow]; expr {$arrival eq "" ? [continue] : $arrival}}]
}
# every fifth register behind each gate
set gate_of [dict create]
set gates {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && [[$gate findITerm GCLK] getNet] ne "NULL"} {
    lappend gates $gate
    foreach name [gated_insts $gate] {
      dict set gate_of $name $gate
    }
  }
}
set samples [dict create]
set count 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $gate_of $name] && [incr count] % 5 == 0} {
    dict lappend samples [dict get $gate_of $name] $pin
  }
}
set moved 0
foreach gate $gates {
  if {![dict exists $samples $gate]} {
    continue
  }
  set sample [dict get $samples $gate]
  set target [dict get $means [region {*}[$gate getLocation]]]
  set before [gated_mean $sample]
  if {$before <= $target + 9} {
    continue
  }
  set input [$gate findITerm CLK]
  set candidates [list [$input getNet]]
  while {1} {
    set driver [[lindex $candidates end] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [[$driver getInst] isDoNotTouch]} {
      break
    }
    lappend candidates [[[$driver getInst] findITerm A] getNet]
  }
  set best [lindex $candidates 0]
  set best_error [expr {abs($before - $target)}]
  foreach net [lrange $candidates 1 end] {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [gated_mean $sample]
    if {abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
    }
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  if {$best ne [lindex $candidates 0]} {
    incr moved
  }
  puts [format "clock balance: gate %s, registers from %.1f to %.1f ps on %s, region at %.1f ps" [$gate getName] \
    $before [gated_mean $sample] [$best getName] $target]
}
puts "clock balance: $moved clock gates moved up their region's tree"

# The SRAM clock pins are clocked ahead of the registers of their region, so that hold into the SRAMs is met by
# skew rather than by buffers. Each gets a buffer of its own at its pin, fed from the net of its tree, never above a
# clock gate, that brings it closest to the lead.
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128 || ref_name == fakeram7_2048x39"] \
    -filter "name == clk"] {
  set name [get_full_name $pin]
  set inst [$block findInst [get_full_name [$pin instance]]]
  set iterm [$inst findITerm clk]
  set target [expr {[dict get $means [region {*}[$inst getLocation]]] - $::env(SRAM_CLOCK_LEAD_PS) \
    + $::env(SRAM_CLOCK_ALLOWANCE_PS)}]
  set leaf [rise_arrival $pin slow]
  set candidates [list [$iterm getNet]]
  while {1} {
    set driver [[lindex $candidates end] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    lappend candidates [[[$driver getInst] findITerm A] getNet]
  }
  # A clock gate's own output net is left out: the gate is weak, and the wire to an SRAM far from it slowed every
  # register behind the pyramid builder's gate by about 100 ps after routing (r108).
  set free {}
  foreach net $candidates {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend free $net
    }
  }
  if {[llength $free]} {
    set candidates $free
  }
  set box [$iterm getBBox]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name] \
    -location [list [expr {[$box xMin] / double($dbu) - 2}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clk_sram -net_name clk_sram]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  set best ""
  foreach net $candidates {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [rise_arrival $pin slow]
    if {$best eq "" || abs($arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($arrival - $target)}]
    }
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement

  # A net that comes too early is evened out by delay buffers ahead of the SRAM's own, since the lead counts
  # against the skew target.
  set delays 0
  while {[rise_arrival $pin slow] < $target - 9 && $delays < 6} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [get_full_name $buffer]/A] \
      -location [list [expr {[$box xMin] / double($dbu) - 3}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name clk_sram_delay -net_name clk_sram_delay
    estimate_parasitics -placement
    incr delays
  }
  puts [format "clock balance: %s from %.1f to %.1f ps on %s and %d delay buffers, region at %.1f ps" $name $leaf \
    [rise_arrival $pin slow] [$best getName] $delays [dict get $means [region {*}[$inst getLocation]]]]
}
set_dont_touch [get_cells clk_sram*]

# repair after the tree
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
