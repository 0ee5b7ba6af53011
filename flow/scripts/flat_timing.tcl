source [file dirname [info script]]/flat_design.tcl
set mode $::env(MODE)
set paths_file $::env(PATHS)

# path groups
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
if {![llength $srams]} {
  error "flat_timing: no SRAM in $::env(DESIGN)"
}
set sram_clocks [get_pins -of_objects $srams -filter "name == clk"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != clk"]
set groups [list "into the SRAMs" [list -to $sram_inputs] "out of the SRAMs" [list -from $sram_clocks]]
if {[llength $block_instances]} {
  set block_inputs {}
  set block_outputs {}
  foreach pin [get_pins [lmap instance $block_instances { string cat $instance /* }]] {
    if {[get_property $pin direction] eq "output"} {
      lappend block_outputs $pin
    } elseif {[get_property $pin name] ne "clk"} {
      lappend block_inputs $pin
    }
  }
  set fill_pipe [get_cells -quiet u_fill_pipe*]
  set fill_registers [get_cells -quiet [lmap instance $block_instances { string cat $instance /fill_*_q* }]]
  if {![llength $block_inputs] || ![llength $block_outputs] || ![llength $fill_pipe] || ![llength $fill_registers]} {
    error "flat_timing: the slice ports or the fill broadcast registers are not found"
  }
  lappend groups "top to slice" [list -through $block_inputs] "slice to top" [list -through $block_outputs]
  lappend groups "fill broadcast into the slices" [list -from $fill_pipe -to $fill_registers]
}

# worst slack, total negative slack and failing endpoints, one path each
proc endpoint_slack {side selection} {
  set worst ""
  set total 0.0
  set failing 0
  set ends [find_timing_paths {*}$selection -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing [llength $ends]
}

proc report_line {check label worst total failing count} {
  global corner mode
  if {$worst eq ""} {
    error "flat_timing: no $check path $label"
  }
  puts [format "%s %s %s, %s: wns %.1f ps, tns %.1f ps, %d of %d endpoints failing" $check $corner $mode $label \
    $worst $total $failing $count]
}

foreach {check side} {setup max hold min} {
  set counts [lrange [endpoint_slack $side {}] 2 3]
  report_line $check "all paths" [worst_slack -$side] [total_negative_slack -$side] {*}$counts
  foreach {label selection} $groups {
    report_line $check $label {*}[endpoint_slack $side $selection]
  }
}

# worst paths
set channel [open $paths_file w]
puts $channel "flat timing of $::env(DESIGN) at $corner in $mode"
close $channel
report_checks -path_delay max -group_path_count 20 -format end >> $paths_file
report_checks -path_delay min -group_path_count 20 -format end >> $paths_file
foreach {label selection} $groups {
  set channel [open $paths_file a]
  puts $channel "\n$label"
  close $channel
  report_checks {*}$selection -path_delay max -fields {slew cap fanout} -digits 1 >> $paths_file
  report_checks {*}$selection -path_delay min -fields {slew cap fanout} -digits 1 >> $paths_file
}
