source [file dirname [info script]]/flat_design.tcl

# The arrival at a pin is taken midway between its early and late rising edge, derates included.
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [format %.3f [expr {($early + $late) / 2.0}]]
  }
  return ""
}

set channel [open $::env(DATA) w]
puts $channel "design $::env(DESIGN)"
puts $channel "corner $corner"
foreach netlist $::env(NETLISTS) {
  puts $channel "netlist $netlist"
}
puts $channel "spef $::env(DESIGN) $::env(SPEF)"
foreach instance $block_instances {
  puts $channel "spef $instance $::env(BLOCK_SPEF)"
}

# Every edge-triggered register and SRAM is a sink of its clock; clock gates pass the clock on and are none.
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set sinks 0
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $clock]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    set kind [expr {[string match fakeram* [get_property $cell ref_name]] ? "sram" : "flop"}]
    set arrival [rise_arrival $pin $clock]
    if {$arrival eq ""} {
      error "clock_targets: no rising arrival of $clock at [get_full_name $pin]"
    }
    puts $channel "sink $clock $kind [get_full_name $pin] $arrival"
    incr sinks
  }
  puts "clock $clock: $sinks sinks at $corner"
}

# A slice clock pin is timed at the nearest cell input on the slice's clock net, since its pin is hierarchical.
foreach instance $block_instances {
  set net [get_nets -quiet $instance/clk]
  if {![llength $net]} {
    error "clock_targets: no clock net inside $instance"
  }
  set arrivals {}
  foreach pin [get_pins -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend arrivals [rise_arrival $pin clk]
    }
  }
  set arrivals [lsort -real [lsearch -all -inline -not -exact $arrivals ""]]
  if {![llength $arrivals]} {
    error "clock_targets: no clock arrival inside $instance"
  }
  puts $channel "block_pin $instance/clk [lindex $arrivals 0]"
}

# cell area, hold buffers and threshold flavours of the standard cells
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    continue
  }
  set area [get_property $cell area]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  # the repair's hold buffers and the routed top's hold ECO cells
  set name [get_property $cell name]
  if {[string match hold* $name] || [string match eco_hold* $name]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL $master]} {
    incr slvt_cells
  }
}
puts $channel [format "cells %d %.3f" $cells $cell_area]
puts $channel [format "hold_buffers %d %.3f" $hold_cells $hold_area]
puts $channel "slvt_cells $slvt_cells"
close $channel
puts [format "cells: %d of %.1f um2, %d hold buffers of %.1f um2, %d SLVT" $cells $cell_area $hold_cells $hold_area \
  $slvt_cells]
