set block [ord::get_db_block]

# The stock step sets the don't-use list only after this script, and buffer_ports would take HB1xp67 without it.
set_dont_use $::env(DONT_USE_CELLS)

# The port buffers are made here rather than by the flow, so that a buffer whose other side lies wholly in a fence,
# and whose pin lies within 30 um of it, joins that fence and stands beside its pins, not outside the fence's edge.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst 1
}
buffer_ports

set reach [expr {30 * [$block getDbUnitsPerMicron]}]
set joined 0
foreach inst [$block getInsts] {
  if {[dict exists $before $inst]} {
    continue
  }
  set groups {}
  set pin ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set pin [[lindex [$net getBTerms] 0] getBBox]
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set group [[$other getInst] getGroup]
        lappend groups [expr {$group eq "NULL" ? "" : [$group getName]}]
      }
    }
  }
  set groups [lsort -unique $groups]
  if {[llength $groups] != 1 || [lindex $groups 0] eq "" || $pin eq ""} {
    continue
  }
  set group [$block findGroup [lindex $groups 0]]
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set dx [expr {max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax], 0)}]
  set dy [expr {max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax], 0)}]
  if {max($dx, $dy) <= $reach} {
    $group addInst $inst
    incr joined
  }
}
puts "port buffers: $joined joined a fence"

# The stock step removes buffers after this script, and took 15 of these with the others. They are held until
# global placement is done.
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    lappend port_buffers [$inst getName]
  }
}
set_dont_touch [get_cells $port_buffers]
