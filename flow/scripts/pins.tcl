set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# clk at the middle of the port edge, where the top's H-tree ends
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list [expr {$width / 2}] 0] -force_to_die_boundary

# Interfaces in stretches of the south edge, as shares of its width. Fill and requests lie at the east end, which
# faces the centre of the top's quad in all four placements, and configuration at the west end.
set stretches [list \
  {0.01 0.33 {rst_n slice_id* cfg_*}} \
  {0.34 0.48 {pix_* sts_*}} \
  [list {*}$::env(SCAN_PINS) {scan_*}] \
  {0.59 0.66 {req_*}} \
  {0.67 0.99 {fill_*}} \
]
foreach stretch $stretches {
  lassign $stretch begin end patterns
  set region [format "bottom:%.2f-%.2f" [expr {$begin * $width}] [expr {$end * $width}]]
  set_io_pin_constraint -pin_names [ports $patterns] -region $region
}
