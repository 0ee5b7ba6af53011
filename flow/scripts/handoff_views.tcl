foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# Port drivers are left out of the constraints that the model is written from, since the model would otherwise count
# the clock port's driving cell into every arc.
set name [file rootname [file tail $::env(LIB)]]
set channel [open $::env(SDC)]
set text [regsub -all -line {^\s*set_driving_cell\M.*$} [read $channel] {}]
close $channel
set sdc [file join $::env(WORK) $name.sdc]
set channel [open $sdc w]
puts $channel $text
close $channel
read_sdc $sdc

# One model serves both modes, so scan_en stays free and the scan pins keep their arcs.
unset_case_analysis [get_ports scan_en]

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name $name $::env(LIB)

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
