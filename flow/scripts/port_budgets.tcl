source [file dirname [info script]]/flat_design.tcl
set mode $::env(MODE)
set report_file $::env(REPORT)

if {![llength $block_instances]} {
  error "port_budgets: $::env(DESIGN) holds no hardened block, so there are no slice ports"
}

# slice port groups, by port name without its bit index
set port_groups {
  clock {clk}
  reset {rst_n}
  identity {slice_id}
  configuration {cfg_*}
  request {req_valid req_level req_row req_group req_len}
  request_ready {req_ready}
  fill {fill_*}
  pixel {pix_valid pix_data pix_sof pix_eol}
  pixel_ready {pix_ready}
  status {sts_*}
  scan_enable {scan_en}
  scan_in {scan_in}
  scan_out {scan_out}
}

proc port_group {name} {
  global port_groups
  regsub {\[[0-9]+\]$} $name {} base
  set found {}
  foreach {group patterns} $port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend found $group
        break
      }
    }
  }
  if {[llength $found] != 1} {
    error "port_budgets: slice port $name falls in [llength $found] port groups"
  }
  return [lindex $found 0]
}

set group_pins [dict create]
set group_ports [dict create]
set group_direction [dict create]
foreach instance $block_instances {
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin name]
    set group [port_group $name]
    set direction [get_property $pin direction]
    if {$group eq "clock"} {
      set direction clock
    }
    if {[dict exists $group_direction $group] && [dict get $group_direction $group] ne $direction} {
      error "port_budgets: port group $group mixes directions at $instance/$name"
    }
    dict set group_direction $group $direction
    dict lappend group_pins $group $pin
    if {$instance eq [lindex $block_instances 0]} {
      dict lappend group_ports $group $name
    }
  }
}
foreach {group patterns} $port_groups {
  if {![dict exists $group_pins $group]} {
    error "port_budgets: no slice port matches group $group ($patterns)"
  }
}

# top side of a group
# The walk crosses the top's combinational cells only, and stops at registers, SRAMs, ports, constants and the
# other slices' pins, which are what launches or captures a path through the group.
proc cell_kind {cell} {
  if {[get_property $cell is_hierarchical]} {
    return slice
  }
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    return sram
  }
  if {[get_property $cell is_clock_gate]} {
    return clock_gate
  }
  if {[get_property $cell is_sequential]} {
    return register
  }
  if {![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} {
    return constant
  }
  return logic
}

proc top_side {pins direction} {
  set inward [expr {$direction eq "output" ? "input" : "output"}]
  set found [dict create]
  set visited [dict create]
  set queue $pins
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      error "port_budgets: [get_full_name $pin] has no net in $::env(DESIGN)"
    }
    if {[dict exists $visited net:[get_full_name $net]]} {
      continue
    }
    dict set visited net:[get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq $direction} {
        dict set found "port [get_full_name $port]" 1
      }
    }
    foreach other [get_pins -quiet -of_objects $net -filter "direction == $inward"] {
      set cell [get_cells -of_objects $other]
      set kind [cell_kind $cell]
      if {$kind eq "slice"} {
        dict set found "slice [get_full_name $other]" 1
        continue
      }
      if {$kind ne "logic"} {
        dict set found "$kind [get_full_name $cell]" 1
        continue
      }
      if {[dict exists $visited cell:[get_full_name $cell]]} {
        continue
      }
      dict set visited cell:[get_full_name $cell] 1
      if {[dict size $visited] > 200000} {
        error "port_budgets: the top's cone of [get_full_name [lindex $pins 0]] does not end"
      }
      lappend queue {*}[get_pins -of_objects $cell -filter "direction == $direction"]
    }
  }
  return [dict keys $found]
}

# The clock pins' top side is the tree's last buffer, not the clock port behind the tree.
proc clock_drivers {pins} {
  set found [dict create]
  foreach pin $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {![get_property $driver is_hierarchical]} {
        set cell [get_cells -of_objects $driver]
        dict set found "driver [get_full_name $cell] [get_property $cell ref_name]" 1
      }
    }
  }
  if {![dict size $found]} {
    error "port_budgets: no driver of the slices' clock pins"
  }
  return [dict keys $found]
}

# worst path through each group, one path an endpoint
proc group_slack {pins side} {
  set worst ""
  set failing 0
  set start -
  set end -
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $ends {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      error "port_budgets: slack '$slack' at [get_full_name [get_property $path endpoint]]"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
    }
    if {$slack < 0} {
      incr failing
    }
  }
  list [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [llength $ends] $failing $start $end
}

set lines [list "design $::env(DESIGN)" "corner $corner" "mode $mode" "sdc $::env(SDC)"]
foreach netlist $::env(NETLISTS) {
  lappend lines "netlist $netlist"
}
lappend lines "spef $::env(DESIGN) $::env(SPEF)"
foreach instance $block_instances {
  lappend lines "spef $instance $::env(BLOCK_SPEF)"
}

foreach {group patterns} $port_groups {
  set pins [dict get $group_pins $group]
  set direction [dict get $group_direction $group]
  lappend lines "group $group $direction [llength $block_instances] [llength $pins]"
  foreach name [dict get $group_ports $group] {
    lappend lines "port $group $name"
  }

  set sides [expr {$direction eq "clock" ? [clock_drivers $pins] : [top_side $pins $direction]}]
  if {![llength $sides]} {
    error "port_budgets: nothing in $::env(DESIGN) drives or takes the $group ports"
  }
  foreach side [lsort $sides] {
    lappend lines "top $group $side"
  }

  foreach {check side} {setup max hold min} {
    set result [group_slack $pins $side]
    lappend lines "check $group $check [join $result]"
    lassign $result worst count failing
    if {$worst eq "none"} {
      puts "$check $corner $mode, $group: no timed path"
    } else {
      puts "$check $corner $mode, $group: worst $worst ps, $failing of $count endpoints failing"
    }
  }
}

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
