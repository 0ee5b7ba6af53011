foreach name {CORNER LIBS NETLISTS DESIGN SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_design: $name is not set"
  }
}
foreach file [concat $::env(NETLISTS) $::env(SPEF)] {
  if {![file readable $file]} {
    error "flat_design: cannot read $file"
  }
}
set corner $::env(CORNER)
set block [expr {[info exists ::env(BLOCK)] ? $::env(BLOCK) : ""}]

# design, linked from the libraries alone
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

# Each instance of the hardened block takes the block's own parasitics under its name.
set block_instances {}
if {$block ne ""} {
  if {![info exists ::env(BLOCK_SPEF)] || ![file readable $::env(BLOCK_SPEF)]} {
    error "flat_design: no parasitics for $block"
  }
  set block_instances [lsort [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
  if {![llength $block_instances]} {
    error "flat_design: $::env(DESIGN) holds no instance of $block"
  }
}
read_spef $::env(SPEF)
foreach instance $block_instances {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# A driver without parasitics is a fault only where its net reaches a load and carries a signal, since unused
# outputs have no wire and tie cells no timing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set port [expr {[get_property $pin is_port] ? "" : [get_property $pin liberty_port]}]
  if {$port ne "" && [get_property $port function] in {0 1}} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "flat_design: [llength $missing] driven nets lack parasitics, first [lrange $missing 0 9]"
}
puts "parasitics: $::env(SPEF) for $::env(DESIGN)"
foreach instance $block_instances {
  puts "parasitics: $::env(BLOCK_SPEF) for $instance"
}

# The port delays count from the mean clock arrival at the registers, which needs the propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
