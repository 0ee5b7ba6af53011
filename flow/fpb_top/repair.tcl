# The detailed placement step loads the design without the don't-use list, and the repair would size cells down
# into barred ones.
set_dont_use $::env(DONT_USE_CELLS)

# Setup repair once the cells are legal. The top's long runs between pins, spine and west region are bought with
# buffers here rather than left for the clock tree step. Hold waits for the tree, which clocks the SRAMs early.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# The repair can take a port's own buffer away with the others on its net, which left m_axi_bvalid feeding logic
# directly (r106). Each such port gets a buffer again, beside its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set restored {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {![llength $cells] || [string match TIE* [lindex $cells 0]]} {
    continue
  }
  set buffered [expr {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]}]
  if {$buffered || ([$bterm getIoType] eq "OUTPUT" && [llength [$net getBTerms]] > 1)} {
    continue
  }
  set box [$bterm getBBox]
  set place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location $place -buffer_name port_buffer \
    -net_name port_buffer
  lappend restored [$bterm getName]
}
puts "port buffers: [llength $restored] restored [join $restored {, }]"
if {[llength $restored]} {
  detailed_placement
  estimate_parasitics -placement
}
