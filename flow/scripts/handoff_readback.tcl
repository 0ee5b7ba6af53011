set design $::env(DESIGN)
set corner $::env(CORNER)

proc fail {message} {
  error "handoff_readback: $::env(DESIGN) $::env(CORNER): $message"
}

proc liberty_header {file} {
  set channel [open $file rb]
  if {[file extension $file] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel 20000]
  close $channel
  set values {}
  foreach key {nom_voltage nom_temperature} {
    if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value]} {
      fail "no $key in $file"
    }
    lappend values [expr {double($value)}]
  }
  return $values
}

# abstracts
foreach lef [concat $::env(LEFS) $::env(LEF)] {
  read_lef $lef
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$::env(LEF) holds no macro $design"
}
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$term getName] [string tolower [$term getIoType]]
  }
}

# timing models
foreach lib [concat $::env(LIBS) $::env(LIB)] {
  read_liberty $lib
}
set cells [get_lib_cells -quiet "${design}_$corner/$design"]
if {[llength $cells] != 1} {
  fail "$::env(LIB) holds no cell $design in a library ${design}_$corner"
}
set cell [lindex $cells 0]
set arcs [llength [sta::LibertyCell_timing_arc_sets $cell]]
if {!$arcs} {
  fail "$::env(LIB) has no timing arcs"
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}

# The model must be written at the corner of the cells it is read with.
set cell_conditions [liberty_header [lindex $::env(LIBS) 0]]
set model_conditions [liberty_header $::env(LIB)]
if {$cell_conditions ne $model_conditions} {
  fail [format "%s is at %g V and %g C, the cells at %g V and %g C" $::env(LIB) {*}$model_conditions \
    {*}$cell_conditions]
}

# netlist
read_verilog $::env(NETLIST)
link_design $design
set ports {}
foreach port [get_ports *] {
  dict set ports [get_name $port] [get_property $port direction]
}
set masters {}
set blocks {}
foreach instance [[ord::get_db_block] getInsts] {
  set cell_master [$instance getMaster]
  dict incr masters [$cell_master getName]
  if {[$cell_master isBlock]} {
    lappend blocks [$instance getName]
  }
}
foreach name [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$name]]} {
    fail "[dict get $masters $name] instances of $name have no timing model"
  }
}
foreach name $blocks {
  if {![llength [get_timing_edges -of_objects [get_cells $name]]]} {
    fail "$name ([get_property [get_cells $name] ref_name]) has no timing arcs"
  }
}

# The abstract and the model must have exactly the netlist's ports.
foreach {view pins} [list $::env(LEF) $lef_pins $::env(LIB) $lib_pins] {
  set wrong {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend wrong "$name missing"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend wrong "$name [dict get $pins $name], not $direction"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      lappend wrong "$name not in the netlist"
    }
  }
  if {[llength $wrong]} {
    fail "[llength $wrong] pins of $view differ from the netlist, first: [join [lrange $wrong 0 4] {; }]"
  }
}
set instances [tcl::mathop::+ {*}[dict values $masters]]
puts [format "readback %s %s: %d instances of %d cells linked, %d ports; %s %d pins, %s %d pins and %d timing arcs,\
  at %g V %g C" $design $corner $instances [dict size $masters] [dict size $ports] [file tail $::env(LEF)] \
  [dict size $lef_pins] [file tail $::env(LIB)] [dict size $lib_pins] $arcs {*}$model_conditions]

# Parasitics are missing only where a driver has no load or is a tie cell.
read_spef $::env(SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
set unloaded 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set port [expr {[get_property $pin is_port] ? "" : [get_property $pin liberty_port]}]
  set net [get_nets -quiet -of_objects $pin]
  if {($port ne "" && [get_property $port function] in {0 1}) || ![llength $net]
      || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers lack parasitics in $::env(SPEF), first: [lrange $missing 0 4]"
}
puts [format "readback %s %s: %s annotated, %d tie or unloaded drivers without parasitics" $design $corner \
  [file tail $::env(SPEF)] $unloaded]

# Each mode's constraints must load on the netlist alone and there mean what the project's constraints mean on the
# layout. Library names differ by corner, so they are left out of the comparison.
proc constraint_lines {file} {
  set channel [open $file]
  set lines {}
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    regsub { -library \S+} $line {} line
    regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
    dict set lines $line 1
  }
  dict keys $lines
}

foreach sdc $::env(SDCS) {
  link_design $design
  read_sdc $sdc
  set name [file rootname [file tail $sdc]]
  set written [file join $::env(WORK) $name.$corner.sdc]
  write_sdc -no_timestamp $written
  set expected [constraint_lines [file join $::env(WORK) $name.expected.sdc]]
  set read [constraint_lines $written]
  if {$read ne $expected} {
    set index 0
    while {[lindex $read $index] eq [lindex $expected $index]} {
      incr index
    }
    fail "$sdc differs from the project's constraints: [string range [lindex $read $index] 0 160] in place of\
      [string range [lindex $expected $index] 0 160]"
  }
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  puts [format "readback %s %s: %s read, clocks %s, %d constraints as the project's" $design $corner \
    [file tail $sdc] [join $clocks {, }] [llength $read]]
}
