define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FASTROUTE_TCL)

# the released cells, which must not move, without the fill cells that go and come back
remove_fillers
set start_cells [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
proc lock_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_start_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::start_status [$inst getName]]
    }
  }
}

# netlist
global_route -start_incremental
source $::env(ECO_NETLIST_HOOK)
eco_take_netlist $::env(ECO_TARGET)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend added $inst
  }
}
puts "ECO: [llength $added] cells from the new netlist"

# Each new flop is clocked from the leaf of the flop that it follows in its scan chain, its neighbour in the RTL,
# rather than from the root net that the netlist gives it.
set behind [open $::env(ECO_BEHIND)]
while {[gets $behind line] >= 0} {
  lassign $line name neighbour
  set flop [$block findInst $name]
  set leaf [[[$block findInst $neighbour] findITerm CLK] getNet]
  set clock [$flop findITerm CLK]
  $clock disconnect
  $clock connect $leaf
  lassign [[$block findInst $neighbour] getLocation] x y
  $flop setLocation $x $y
  puts "ECO: $name clocked from [$leaf getName], beside $neighbour"
}
close $behind

# A new cell inside a fence joins the fence's group, if its neighbours there all belong to it.
foreach inst $added {
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {[dict exists $start_cells [[$other getInst] getName]] && $group ne "NULL"} {
        dict set groups [$group getName] $group
      }
    }
  }
  if {[dict size $groups] == 1} {
    set group [lindex [dict values $groups] 0]
    $group addInst $inst
    puts "ECO: [$inst getName] joins [$group getName]"
  }
}

# only the new cells move
lock_start_cells
detailed_placement
release_start_cells
check_placement

# the changed nets, routed again
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  foreach side {max min} {
    puts [format "ECO: worst %s slack at %s after global route %.1f ps" $side $corner \
      [worst_slack -$side -corner $corner]]
  }
}
write_db $::env(ECO_DIR)/eco_1_place.odb

detailed_route -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(ECO_DIR)/eco_2_route.odb

# Repair of the ECO's own paths, on extracted parasitics, in rounds. Setup is repaired by the stock repair, held to
# the new cells and the nets that they touch, so that no released cell is sized or moved. The released hold buffers
# on a net that the ECO changed are gone with it (a scan hop that a new flop now takes, say), so every register input
# behind a new cell is judged at both corners, and one that holds less than the margin gets delay cells at the pin,
# while its setup allows.
source $::env(VIA_RESISTANCE_TCL)
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
proc eco_hold_slack {pin} {
  set worst ""
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
proc eco_setup_slack {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}
proc eco_endpoints {added} {
  set ends [dict create]
  foreach inst $added {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      if {[$iterm isInputSignal] && [regexp {^SDFH} [[$inst getMaster] getName]] &&
          [lsearch {D SI} [[$iterm getMTerm] getName]] >= 0} {
        dict set ends [get_full_name $pin] $pin
      }
      if {[$iterm isOutputSignal]} {
        foreach path [find_timing_paths -through $pin -path_delay min -corner fast -group_path_count 200 \
            -endpoint_path_count 1] {
          set end [get_property $path endpoint]
          dict set ends [get_full_name $end] $end
        }
      }
    }
  }
  return $ends
}

set hold_margin [expr {$::env(ECO_HOLD_MARGIN_PS)}]
set setup_margin [expr {$::env(ECO_SETUP_MARGIN_PS)}]
set setup_floor [expr {$::env(ECO_SETUP_FLOOR_PS)}]
set delay_cells 0
set repaired 0
for {set round 1} {$round <= 4} {incr round} {
  eco_extract
  set ends [eco_endpoints $added]
  set short {}
  dict for {name pin} $ends {
    set slack [eco_hold_slack $pin]
    if {$slack ne "" && $slack < $hold_margin} {
      lappend short $name
    }
  }
  set late {}
  set worst_setup 1e9
  dict for {name pin} $ends {
    set slack [eco_setup_slack $pin]
    set worst_setup [expr {min($worst_setup, $slack)}]
    if {$slack < $setup_margin} {
      lappend late $name
    }
  }
  puts [format "ECO: round %d, worst setup behind new cells %.1f ps" $round $worst_setup]
  if {$round > 1 && $repaired == 0 && ![llength $short]} {
    break
  }
  puts "ECO: round $round, [dict size $ends] register inputs behind new cells, [llength $late] under\
    $setup_margin ps of setup, [llength $short] under $hold_margin ps of hold"
  if {![llength $short] && ![llength $late]} {
    break
  }
  lock_start_cells
  global_route -start_incremental
  if {[llength $late]} {
    set open_nets [dict create]
    foreach inst $added {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set open_nets [[$iterm getNet] getName] 1
        }
      }
    }
    set held {}
    foreach net [$block getNets] {
      if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    foreach inst [$block getInsts] {
      if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    set before [llength [$block getInsts]]
    repair_timing -setup -setup_margin $setup_margin
    foreach object $held {
      $object setDoNotTouch 0
    }
    set added {}
    foreach inst [$block getInsts] {
      if {![dict exists $start_cells [$inst getName]]} {
        lappend added $inst
      }
    }
    set repaired [expr {[llength [$block getInsts]] - $before}]
    puts "ECO: setup repair added $repaired cells"
  }
  foreach name $short {
    set pin [dict get $ends $name]
    set before [eco_hold_slack $pin]
    set count 0
    while {[eco_hold_slack $pin] < $hold_margin && [eco_setup_slack $pin] > $setup_floor && $count < 4} {
      set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name eco_hold \
        -net_name eco_hold]
      lappend added $buffer
      incr count
      incr delay_cells
    }
    puts [format "ECO: %s, hold %.1f ps, %d delay cells, now %.1f ps, setup %.1f ps" $name $before $count \
      [eco_hold_slack $pin] [eco_setup_slack $pin]]
  }
  detailed_placement
  release_start_cells
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DIR)/route_drc_hold$round.rpt -droute_end_iter 64 -verbose 1
}
puts "ECO: $delay_cells delay cells for hold"
write_db $::env(ECO_DIR)/eco_3_repair.odb

set moved 0
set removed 0
dict for {name location} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[$inst getLocation] ne $location} {
    incr moved
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $start_cells] + $removed}] cells added, $removed removed,\
  $moved released cells moved"

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_DIR)/6_1_fill.odb
