set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set pi [expr {acos(-1)}]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port that reaches a clock pin through clock gates and buffers names its domain.
proc clock_domain {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A net that a pin leaves goes, with its tie cell, once nothing else is on it.
proc release {net} {
  if {$net eq "NULL"} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    set iterms {}
  }
  if {[llength $iterms] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain may not end on a synchronizer's first stage, nor on a flop whose output is also a port.
proc may_end {inst} {
  if {[regexp {(^|[./])stage1(\[[0-9]+\])?(\$.*)?$} [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    utl::error FLW 120 "no clock port reaches [$inst getName]"
  }
  dict lappend domains $domain $inst
}

# The chains of a hardened block continue chains of the domain of its clock pin, one each, in the order of the
# block's name and chain number.
set segments [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm "scan_in\[0\]"] eq "NULL"} {
    continue
  }
  set domain [clock_domain [[$inst findITerm clk] getNet]]
  for {set i 0} {[$inst findITerm "scan_in\[$i\]"] ne "NULL"} {incr i} {
    dict lappend segments $domain [list $inst $i]
  }
}

# A domain with block chains has one chain for each of them. The other domains share the rest by their flop
# counts, at least one each, and chains are numbered from the largest domain down.
set order [lmap item [lsort -integer -decreasing -index 1 [lmap {domain flops} $domains {list $domain [llength $flops]}]] {
  lindex $item 0
}]
set shares [dict create]
set free $chain_count
set total 0
foreach domain $order {
  if {[dict exists $segments $domain]} {
    dict set shares $domain [llength [dict get $segments $domain]]
    incr free -[dict get $shares $domain]
  } else {
    incr total [llength [dict get $domains $domain]]
  }
}
set given 0
set largest ""
foreach domain $order {
  if {[dict exists $shares $domain]} {
    continue
  }
  set share [expr {max(1, int($free * [llength [dict get $domains $domain]] / double($total)))}]
  dict set shares $domain $share
  incr given $share
  if {$largest eq ""} {
    set largest $domain
  }
}
if {$largest ne ""} {
  dict incr shares $largest [expr {$free - $given}]
}
foreach domain [dict keys $segments] {
  if {![dict exists $domains $domain]} {
    utl::error FLW 124 "block chains in $domain, which has no flops of its own"
  }
}
set used 0
dict for {domain share} $shares {
  if {$share < 1} {
    utl::error FLW 121 "[dict size $domains] clock domains and [llength [concat {*}[dict values $segments]]] block chains for $chain_count chains"
  }
  incr used $share
}
if {$used != $chain_count} {
  utl::error FLW 125 "$used chains shared out for $chain_count"
}

# Each chain starts and ends next to its pins. A domain's chains meet at a centre: that of the blocks' scan pins
# where blocks continue them, else the middle of the scan pin stretch of the south edge (SCAN_PINS, as shares of
# its width), else the point of the south edge below the domain's flops. The flops are cut into sectors around it
# of one chain each, and a chain runs out through one half of its sector in rings of 10 um and back through the
# other, each ring in turn the other way round, so that no hop is much longer than a ring.
set die [$block getDieArea]
set ring [expr {10 * $dbu}]

proc out_and_back {flops cx cy ring} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set dx [expr {$x - $cx}]
    set dy [expr {$y - $cy}]
    lappend keyed [list [expr {atan2($dy, $dx)}] [expr {int(hypot($dx, $dy) / $ring)}] $inst]
  }
  set keyed [lsort -real -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set out [lrange $keyed 0 [expr {$half - 1}]]
  set back [lrange $keyed $half end]

  set outer [tcl::mathfunc::max -1 {*}[lmap item $out {lindex $item 1}]]
  set out [lmap item $out {
    lassign $item angle band inst
    list $band [expr {($outer - $band) % 2 ? -$angle : $angle}] $inst
  }]
  set out [lsort -integer -index 0 [lsort -real -index 1 $out]]

  set outer [tcl::mathfunc::max -1 {*}[lmap item $back {lindex $item 1}]]
  set back [lmap item $back {
    lassign $item angle band inst
    list $band [expr {($outer - $band) % 2 ? -$angle : $angle}] $inst
  }]
  set back [lsort -integer -decreasing -index 0 [lsort -real -index 1 $back]]

  lmap item [concat $out $back] {lindex $item 2}
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set chains {}
foreach domain $order {
  set flops [dict get $domains $domain]
  set share [dict get $shares $domain]
  if {[dict exists $segments $domain]} {
    set points {}
    foreach segment [dict get $segments $domain] {
      lassign $segment inst i
      foreach pin [list "scan_in\[$i\]" "scan_out\[$i\]"] {
        lappend points [centre [[$inst findITerm $pin] getBBox]]
      }
    }
    set cx [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  } elseif {[info exists ::env(SCAN_PINS)]} {
    lassign $::env(SCAN_PINS) begin end
    set cx [expr {round([$die xMin] + ($begin + $end) / 2 * [$die dx])}]
    set cy [$die yMin]
  } else {
    set cx [expr {round([tcl::mathop::+ {*}[lmap inst $flops {lindex [$inst getLocation] 0}]] / double([llength $flops]))}]
    set cy [$die yMin]
  }

  set sectors {}
  set keyed [lsort -real -index 0 [lmap inst $flops {
    lassign [$inst getLocation] x y
    list [expr {atan2($y - $cy, $x - $cx)}] $inst
  }]]
  set count [llength $keyed]
  for {set i 0} {$i < $share} {incr i} {
    set sector [lmap item [lrange $keyed [expr {$i * $count / $share}] [expr {($i + 1) * $count / $share - 1}]] {
      lindex $item 1
    }]
    lappend sectors [out_and_back $sector $cx $cy $ring]
  }

  # Sectors go to block chains by the shortest hop from a sector's last flop to the block's scan input, the
  # shortest first.
  if {[dict exists $segments $domain]} {
    set pairs {}
    set k 0
    foreach sector $sectors {
      set last [[lindex $sector end] getLocation]
      set j 0
      foreach segment [dict get $segments $domain] {
        lassign $segment inst i
        lappend pairs [list [distance $last [centre [[$inst findITerm "scan_in\[$i\]"] getBBox]]] $k $j]
        incr j
      }
      incr k
    }
    set taken [dict create]
    set owner [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair hop k j
      if {![dict exists $taken $k] && ![dict exists $owner $j]} {
        dict set taken $k 1
        dict set owner $j $k
      }
    }
    set j 0
    foreach segment [dict get $segments $domain] {
      lappend chains [list $domain [lindex $sectors [dict get $owner $j]] $segment]
      incr j
    }
    continue
  }

  foreach chain $sectors {
    for {set j [expr {[llength $chain] - 2}]} {$j >= 0 && ![may_end [lindex $chain end]]} {incr j -1} {
      if {[may_end [lindex $chain $j]]} {
        set last [lindex $chain end]
        set chain [lreplace $chain end end [lindex $chain $j]]
        set chain [lreplace $chain $j $j $last]
      }
    }
    if {![may_end [lindex $chain end]]} {
      utl::error FLW 122 "no flop of a $domain chain may end it"
    }
    lappend chains [list $domain $chain {}]
  }
}

# stitch: scan_in[i], then SI from the previous QN, then a block's chain, and the last output to scan_out[i]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# generated by scan_stitch.tcl: chain, domain, length, then the flops from scan_in to scan_out"
puts $report "# Each SDFH stores its SI and drives QN, so a value shifted in arrives inverted once for every flop."
puts $report "# A line 'block INSTANCE CHAIN' stands for that chain of a hardened block."
set index 0
foreach item $chains {
  lassign $item domain chain segment
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 123 "scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }
  if {$segment ne ""} {
    lassign $segment inst i
    set pin [$inst findITerm "scan_in\[$i\]"]
    set old [$pin getNet]
    $pin disconnect
    release $old
    $pin connect $previous
    set previous [net_of [$inst findITerm "scan_out\[$i\]"] "[$inst getName]_scan_out\[$i\]"]
  }

  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    release $old
  }
  $output connect $previous

  puts $report "chain $index $domain [expr {[llength $chain] + ($segment ne "" ? 1 : 0)}]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
  if {$segment ne ""} {
    puts $report "  block [[lindex $segment 0] getName] [lindex $segment 1]"
  }
  set first [lindex $chain 0]
  set last [lindex $chain end]
  puts [format "scan: chain %d in %s, %d flops%s, from (%.1f, %.1f) to (%.1f, %.1f) um" $index $domain \
    [llength $chain] [expr {$segment ne "" ? " then [[lindex $segment 0] getName] chain [lindex $segment 1]" : ""}] \
    {*}[lmap value [concat [$first getLocation] [$last getLocation]] {expr {$value / double($dbu)}}]]
  incr index
}
close $report
