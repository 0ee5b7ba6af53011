# Read flat, with the slices' own flops setting the mean clock arrival, the paths from m_axi_arready and
# m_axi_rvalid into the arbiter keep 11 to 17 ps less hold at FF than the top reads here with the slices' views (r88).
# The repair then cannot buy hold on them, since it buffers at the registers, where the read data's paths leave
# little setup. Each such path gets a delay cell at the last pin on its way that has setup to spare at SS.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ports [get_ports $::env(ECO_HOLD_PORTS)]
set loads [dict create]
foreach end [find_timing_paths -from $ports -path_delay min -slack_max $::env(ECO_HOLD_TARGET_PS) \
    -group_path_count 1000 -endpoint_path_count 1] {
  foreach point [lreverse [get_property $end points]] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string first / $name] < 0 || [get_property $pin direction] ne "input"} {
      continue
    }
    set late [find_timing_paths -through $pin -path_delay max]
    if {[llength $late] && [get_property [lindex $late 0] slack] >= $::env(ECO_SETUP_FLOOR_PS)} {
      dict set loads $name $pin
      break
    }
  }
}
puts "hold ECO: [dict size $loads] delay cells on [join [dict keys $loads] {, }]"

# only the new cells move
set block [ord::get_db_block]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
global_route -start_incremental
dict for {name pin} $loads {
  insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name eco_hold -net_name eco_hold
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach side {min max} {
  set end [lindex [find_timing_paths -from $ports -path_delay $side] 0]
  puts [format "hold ECO: worst %s slack from %s %.1f ps" $side $::env(ECO_HOLD_PORTS) [get_property $end slack]]
}
