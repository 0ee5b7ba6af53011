# The port buffers, held through the stock step's buffer removal, are free again for sizing.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]]} {
        lappend held [$inst getName]
        break
      }
    }
  }
}
unset_dont_touch [get_cells $held]
puts "port buffers: [llength $held] free for sizing"
