foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# The views are written from the constraints without their port drivers, since the timing model would count the
# driving cell of the clock port into every arc.
set channel [open $::env(SDC)]
set text [regsub -all -line {^\s*set_driving_cell\M.*$} [read $channel] {}]
close $channel
set sdc [file rootname $::env(LIB)].sdc
set channel [open $sdc w]
puts $channel $text
close $channel
read_sdc $sdc

# The views serve both modes, so scan_en stays free and the scan pins keep their arcs.
unset_case_analysis [get_ports scan_en]

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name fpb_slice_$::env(CORNER) $::env(LIB)

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
