define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The SRAM clock pins are to be clocked ahead of the registers that drive them, by about 50 ps at SS and 30 ps at
# FF. With ideal clocks that is a negative latency on those pins, set for each corner's check in turn.
set srams [get_cells -filter "ref_name == fakeram_256x128 || ref_name == fakeram7_2048x39"]
set sram_clocks {}
set sram_inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin name] eq "clk"} {
    lappend sram_clocks $pin
  } else {
    lappend sram_inputs $pin
  }
}

proc group_slack {group corner} {
  set worst 1e30
  set total 0.0
  foreach path [find_timing_paths -path_group $group -corner $corner -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  list $worst $total
}

# setup at SS, by clock
set_clock_latency -50 $sram_clocks
foreach clock {clk pclk} {
  puts [format "setup at SS on %s, SRAM clocks 50 ps early: wns %.1f ps, tns %.1f ps" $clock {*}[group_slack $clock slow]]
}
set paths $::env(REPORTS)/timing_paths.txt
report_checks -corner slow -path_delay max -group_path_count 20 -format end > $paths
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths

# hold at FF into the SRAMs
set_clock_latency -30 $sram_clocks
set worst 1e30
foreach pin $sram_inputs {
  set worst [expr {min($worst, [get_property $pin slack_min])}]
}
puts [format "hold at FF into the SRAM inputs, SRAM clocks 30 ps early: worst %.1f ps" $worst]
report_checks -corner fast -path_delay min -to $sram_inputs -format end -group_path_count 20 >> $paths
