# The technology LEF gives the cut layers no resistance, so an extraction from the database alone leaves every via
# at 0 ohm, while sign-off's extraction gives them the platform's values. Those values, which the platform's wire
# settings give in kohm for the placement estimate, are set on the database's cut layers here, in ohm, ahead of each
# extraction. On the routed top, the vias had made clock and long data nets about 40% slower at sign-off than in the
# layout's own extraction.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set via_settings [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $channel]]
close $channel
if {![llength $via_settings]} {
  error "via_resistance: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach {line layer kohm} $via_settings {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    error "via_resistance: no layer $layer in the database"
  }
  $cut setResistance [expr {$kohm * 1000.0}]
}
puts "via resistance: [llength [lmap {line layer kohm} $via_settings {set layer}]] cut layers set"
