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
