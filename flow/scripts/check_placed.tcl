define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set faults 0

proc fault {text} {
  upvar #0 faults faults
  puts "FAULT: $text"
  incr faults
}

# A query in the constraints that finds nothing, for any one of its patterns, is a fault here, where the timer would
# only warn.
proc checked_query {command arguments} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" ni $options} {
    foreach pattern $patterns {
      if {![llength [::checked_$command {*}$options $pattern]]} {
        fault "$command $pattern matches nothing"
      }
    }
  }
  return [::checked_$command {*}$arguments]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::checked_$command
  proc $command {args} "checked_query $command \$args"
}
read_sdc $::env(SDC)

# every endpoint constrained
set report $::env(REPORT_DIR)/check_setup.txt
check_setup -unconstrained_endpoints -no_clock -verbose > $report
set channel [open $report]
set text [regsub -all -line {^\[(WARNING|INFO) .*$} [read $channel] {}]
close $channel
if {[string trim $text] ne ""} {
  fault "check_setup:\n$text"
}

# macros inside the core, on the manufacturing grid, fixed and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fault "macro [$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    fault "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fault "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on its net, and each supply net a whole grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORT_DIR)/grid_$net.txt} message]} {
    fault "supply net $net: $message"
  }
}

# legal placement
if {[catch {check_placement -report_file_name $::env(REPORT_DIR)/placement.txt} message]} {
  fault "placement: $message"
}

if {$faults} {
  puts "check_placed: $faults faults"
  exit 1
}
puts "check_placed: clean"
