set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The net that a pin reaches back through buffers and inverters, and whether it arrives inverted.
proc source_net {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    set inverted [expr {$inverted ^ ($kind eq "INV")}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
}

# clock gates must take scan_en, upright, as their test enable
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_net $enable] ne [list $scan_enable 0]} {
      utl::error FLW 110 "clock gate [$inst getName] has no scan_en on its SE pin"
    }
  }
}

# constraints on cells and pins, as the session writes them
proc named_constraints {file} {
  write_sdc -no_timestamp $file
  set channel [open $file]
  set text [string map [list "\\\n" ""] [read $channel]]
  close $channel
  lsort [lsearch -all -inline -regexp [split $text "\n"] {\[get_(cells|pins) }]
}
set copy $::env(RESULTS_DIR)/scan_swap.sdc
set before [named_constraints $copy]

# Every flop becomes its scan twin in place, with SE on scan_en. SDFH has only QN, as DFFHQN, so the functional
# nets stay as they are. SI stays open until the chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 111 "[$master getName] has no scan twin"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# no flop may be left without a scan twin
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  utl::error FLW 112 "registers without a scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped for their scan twins"

# The stages after the floorplan read the constraints as this session writes them. A swapped flop is a new
# instance under the old name, and constraints on the old one, such as the exceptions on the reset synchronizers'
# first stages, drop out of that copy. Those are given again, and every constraint that names a cell or pin must
# then be written as it was before the swap.
set after [named_constraints $copy]
set restored 0
foreach command $before {
  set at [lsearch -exact $after $command]
  if {$at >= 0} {
    set after [lreplace $after $at $at]
  } else {
    eval $command
    incr restored
  }
}
set after [named_constraints $copy]
if {$after ne $before} {
  set lost [lmap command $before {expr {$command in $after ? [continue] : $command}}]
  set gained [lmap command $after {expr {$command in $before ? [continue] : $command}}]
  utl::error FLW 113 "constraints on cells and pins differ after the scan swap, lost: $lost, gained: $gained"
}
file delete $copy
puts "scan: $restored constraints on swapped flops given again, [llength $before] on cells and pins as before"
