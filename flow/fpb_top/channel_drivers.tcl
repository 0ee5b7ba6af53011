# The fill broadcast crosses the plain channel in one run of about 210 um, which holds no cell. Its drivers at the
# channel's north mouth are made the strongest buffer and kept so, since repair left two of them as RVT BUFx12f with
# a slew of 371 ps at the far end, over the 320 ps limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set north [[$block findInst u_slice0] getBBox]
set east [[$block findInst u_slice1] getBBox]
set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set swapped {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  if {$y < [$north yMax] || $x < [$north xMax] - 10 * $dbu || $x > [$east xMin] + 10 * $dbu} {
    continue
  }
  set far 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lindex [[$iterm getInst] getLocation] 1] < [$north yMin]} {
      set far 1
    }
  }
  if {$far && [string match BUF* [[$inst getMaster] getName]]} {
    $inst swapMaster $strong
    lappend swapped [$inst getName]
  }
}
set_dont_touch [get_cells $swapped]
detailed_placement
puts "channel drivers: [llength $swapped] made BUFx24"
