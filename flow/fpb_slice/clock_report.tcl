define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
source [file dirname [info script]]/../scripts/via_resistance.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(PATHS)].spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  source [file dirname [info script]]/parasitics.tcl
  estimate_parasitics -placement
}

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

# insertion delay and skew
set srams [get_cells -filter "ref_name == fakeram_256x128"]
set flop_clocks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [$pin instance] ref_name] ne "fakeram_256x128"} {
    lappend flop_clocks $pin
  }
}
foreach scene {slow fast} {
  set arrivals {}
  foreach pin $flop_clocks {
    set arrival [rise_arrival $pin $scene]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  set values [lsort -real [dict values $arrivals]]
  set flop_arrival($scene) $arrivals
  puts [format "clock %s: clk to %d flops %.1f to %.1f ps, mean %.1f ps" $scene [llength $values] [lindex $values 0] \
    [lindex $values end] [mean $values]]
  puts [format "skew %s: %.1f ps among flops" $scene [expr {[lindex $values end] - [lindex $values 0]}]]
}

# SRAM clock offset against the registers that drive the SRAM's inputs
foreach sram $srams {
  set name [get_full_name $sram]
  set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
  set launch {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock] && [get_property [$pin instance] ref_name] ne "fakeram_256x128"} {
      lappend launch [get_full_name $pin]
    }
  }
  foreach scene {slow fast} {
    set clock_pin [rise_arrival [get_pins $name/clk] $scene]
    set values [lmap pin $launch { dict get $flop_arrival($scene) $pin }]
    puts [format "SRAM %s %s: clk %.1f ps, %d launching flops at %.1f ps, offset %.1f ps" $name $scene $clock_pin \
      [llength $values] [mean $values] [expr {[mean $values] - $clock_pin}]]
  }
}

# slack by corner
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
foreach scene {slow fast} {
  puts [format "setup %s: wns %.1f ps, tns %.1f ps" $scene [worst_slack -max -scene $scene] \
    [total_negative_slack -max -scene $scene]]
  puts [format "hold %s: wns %.1f ps, tns %.1f ps" $scene [worst_slack -min -scene $scene] \
    [total_negative_slack -min -scene $scene]]
  set worst 1e30
  foreach pin $sram_inputs {
    set paths [find_timing_paths -to $pin -path_delay min -scene $scene]
    if {[llength $paths]} {
      set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
    }
  }
  puts [format "hold %s into the SRAM inputs: worst %.1f ps" $scene $worst]
}
report_checks -scenes slow -path_delay max -group_path_count 10 -format end > $::env(PATHS)
report_checks -scenes fast -path_delay min -group_path_count 10 -format end >> $::env(PATHS)
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(PATHS)
report_checks -scenes fast -path_delay min -fields {slew cap fanout} -digits 1 >> $::env(PATHS)

# hold buffers against the cell area
set block [ord::get_db_block]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "cells: %.1f um2, %d hold buffers of %.1f um2, %.2f%% of the cell area" $cell_area $hold_count $hold_area \
  [expr {100 * $hold_area / $cell_area}]]

# In the top the clock pin is driven by a strong arm buffer 18 um away, not by the port driver of the constraints,
# and the top balances its own sinks to the insertion delay that this edge gives.
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_L -pin Y [get_ports clk]
foreach scene {slow fast} {
  set values [lmap pin $flop_clocks {rise_arrival $pin $scene}]
  puts [format "clock %s from the top's arm: clk to %d flops, mean %.1f ps" $scene [llength $values] [mean $values]]
}
