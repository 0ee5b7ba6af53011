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
set srams [get_cells -filter "ref_name == fakeram_256x128"]
set sram_clocks {}
set sram_inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin name] eq "clk"} {
    lappend sram_clocks $pin
  } else {
    lappend sram_inputs $pin
  }
}
set report $::env(PATHS)

# setup at SS
set_clock_latency -50 $sram_clocks
puts [format "setup at SS, SRAM clocks 50 ps early: wns %.1f ps, tns %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
report_checks -corner slow -path_delay max -group_path_count 20 -format end > $report
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

# hold at FF into the SRAMs
set_clock_latency -30 $sram_clocks
set worst 1e30
foreach pin $sram_inputs {
  set worst [expr {min($worst, [get_property $pin slack_min])}]
}
puts [format "hold at FF into the SRAM inputs, SRAM clocks 30 ps early: worst %.1f ps" $worst]
report_checks -corner fast -path_delay min -to $sram_inputs -format end -group_path_count 20 >> $report
report_checks -corner fast -path_delay min -to $sram_inputs -digits 1 >> $report
