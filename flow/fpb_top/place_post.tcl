source [file dirname [info script]]/port_buffers_free.tcl

# The display merges' fences have placed them beside their pins, and are taken off now. The detailed placement keeps
# cells of no group out of a fence, so the repairs' buffers on the display outputs, which join none, stood at the
# fences' far edges and the outputs zigzagged 120 um across the east strip to reach their pins (r85, r86).
foreach name {merge0 merge1} {
  set fence [[ord::get_db_block] findGroup $name]
  if {$fence eq "NULL"} {
    utl::error FLW 154 "no fence $name"
  }
  set fence_region [$fence getRegion]
  foreach inst [$fence getInsts] {
    $fence removeInst $inst
  }
  odb::dbGroup_destroy $fence
  odb::dbRegion_destroy $fence_region
}

# Constant output ports: each gets a tie cell of its own, which starts beside its port rather than where the shared
# one stood. One tie cell's net ran along the north edge to 45 AXI ports through a single buffer, whose output slew
# broke the limit at SS (r85).
source [file dirname [info script]]/../scripts/tie_ports.tcl
set ::tie_block [ord::get_db_block]
set ::tie_core [$::tie_block getCoreArea]
set moved_ties 0
foreach inst [$::tie_block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] != 1 ||
        [llength [$net getITerms]] != 1} {
      continue
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$::tie_core xMin]), [$::tie_core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$::tie_core yMin]), [$::tie_core yMax] - 2000)}]
    $inst setLocation $x $y
    incr moved_ties
  }
}
puts "tie ports: $moved_ties tie cells beside their ports"

source [file dirname [info script]]/channel_repeaters.tcl
