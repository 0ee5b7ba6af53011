# Flat timing counts the clk port budgets from the mean clock arrival over every register of the assembly, most of them
# inside the slices, which the top's own reading with the slices' views cannot see. That mean lies later than the top's
# own, so inputs have less setup and outputs less hold there, and a new layout missed by some ps in flat timing alone
# (r106). The routed top is written out and read flat at SS and FF. The repair then runs again with the port budgets
# shifted by the difference between the two readings, and a delay cell goes at the last pin of each hold path that
# flat timing still finds short, where setup at SS keeps its floor in both readings.
set ::flat_work $::env(RESULTS_DIR)/flat_eco
file mkdir $::flat_work
set ::flat_script [file normalize [file dirname [info script]]/../scripts/flat_eco_paths.tcl]
set ::flat_target $::env(FLAT_ECO_TARGET_PS)
set ::flat_floor $::env(FLAT_ECO_FLOOR_PS)

proc flat_session {name corner mode step pins} {
  set libs [expr {$corner eq "slow" ? $::env(FLAT_SLOW_LIBS) : $::env(FLAT_FAST_LIBS)}]
  set netlists "$::flat_work/fpb_top.v $::env(FLAT_BLOCK_NETLIST)"
  set failed [catch {exec env CORNER=$corner LIBS=$libs NETLISTS=$netlists DESIGN=fpb_top \
    SPEF=$::flat_work/fpb_top.spef BLOCK=fpb_slice BLOCK_SPEF=$::env(FLAT_BLOCK_SPEF) \
    SDC=$::env(FLAT_SDC_DIR)/fpb_top.$mode.sdc FLAT_ECO_STEP=$step FLAT_ECO_TARGET_PS=$::flat_target \
    FLAT_ECO_PINS=$pins FLAT_ECO_OUT=$::flat_work/$name.txt FLAT_ECO_PORT=$::env(FLAT_ECO_PORT) \
    $::env(OPENROAD_EXE) -exit -no_splash $::flat_script > $::flat_work/$name.log 2>@1} result options]
  if {$failed} {
    error "flat ECO: the session $name failed ([dict get $options -errorcode]), see $::flat_work/$name.log"
  }
  set channel [open $::flat_work/$name.txt]
  set records [split [string trim [read $channel]] "\n"]
  close $channel
  return [lsearch -all -inline -not $records {}]
}

proc write_flat_views {} {
  write_verilog $::flat_work/fpb_top.v
  write_spef $::flat_work/fpb_top.spef
}

# the clock arrival behind a port's budget, read from the port's first point
proc port_reference {side corner} {
  set path [lindex [find_timing_paths -from [get_ports $::env(FLAT_ECO_PORT)] -path_delay $side -corner $corner] 0]
  get_property [lindex [get_property $path points] 0] arrival
}

proc own_worst {side name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq "" || [catch {find_timing_paths -through $pin -path_delay $side} paths]} {
    return -1e9
  }
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}

proc read_flow_sdc {} {
  read_sdc $::env(TOP_FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# port budgets from the flat reference, against the own reading's unshifted ones
write_flat_views
set ::flat_port_shift {0 0}
read_flow_sdc
set flat_late [lindex [lsearch -inline -index 0 [flat_session reference_slow slow func reference ""] max] 1]
set flat_early [lindex [lsearch -inline -index 0 [flat_session reference_fast fast func reference ""] min] 1]
set input_shift [expr {max(0.0, $flat_late - [port_reference max slow])}]
set output_shift [expr {max(0.0, $flat_early - [port_reference min fast])}]
puts [format "flat ECO: port budgets shifted by %.1f ps of input setup and %.1f ps of output hold" $input_shift \
  $output_shift]
set ::flat_port_shift [list $input_shift $output_shift]
read_flow_sdc
source $::env(ROUTED_REPAIR_HOOK)

# hold at FF in both modes, then setup at SS through the hold paths' pins
write_flat_views
set holds [concat [flat_session hold_func fast func hold ""] [flat_session hold_shift fast shift hold ""]]
set offered {}
foreach record $holds {
  lappend offered {*}[lindex $record 3]
}
set channel [open $::flat_work/offered.txt w]
puts $channel [join [lsort -unique $offered] "\n"]
close $channel
set flat_setup [dict create]
foreach record [flat_session setup slow func setup $::flat_work/offered.txt] {
  if {[lindex $record 0] eq "through"} {
    dict set flat_setup [lindex $record 2] [lindex $record 3]
  }
}
set delays [dict create]
foreach record $holds {
  foreach name [lindex $record 3] {
    if {[dict exists $flat_setup $name] && [dict get $flat_setup $name] >= $::flat_floor &&
        [own_worst max $name] >= $::flat_floor} {
      dict set delays $name [lindex $record 1]
      break
    }
  }
}
puts [format "flat ECO: %d hold misses below %s ps, %d delay cells" [llength $holds] $::flat_target \
  [dict size $delays]]
dict for {name end} $delays {
  puts "flat ECO: delay cell at $name for $end"
}

# only the new cells move
if {[dict size $delays]} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
  global_route -start_incremental
  dict for {name end} $delays {
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [sta::find_pin $name] -buffer_name flat_eco \
      -net_name flat_eco
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_flat_eco.rpt
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
