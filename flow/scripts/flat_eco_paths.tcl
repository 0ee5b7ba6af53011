source [file dirname [info script]]/flat_design.tcl
set step $::env(FLAT_ECO_STEP)
set target $::env(FLAT_ECO_TARGET_PS)
set channel [open $::env(FLAT_ECO_OUT) w]

# input pins of the top's own cells on a path, from its end backwards, without its startpoint
proc top_inputs {path} {
  global block
  set pins {}
  foreach point [lrange [lreverse [get_property $path points]] 0 end-1] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[llength [split $name /]] != 2 || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $block} {
      continue
    }
    lappend pins $name
  }
  return $pins
}

# a pin that is not found, or whose paths cannot be traced, counts as having no slack to give
proc worst_through {side name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq "" || [catch {find_timing_paths -through $pin -path_delay $side} paths]} {
    return -1e9
  }
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}

switch $step {
  reference {
    # the clock arrival behind a port's budget, read from the port's first point
    foreach side {max min} {
      set path [lindex [find_timing_paths -from [get_ports $::env(FLAT_ECO_PORT)] -path_delay $side] 0]
      puts $channel [list $side [get_property [lindex [get_property $path points] 0] arrival]]
    }
  }
  hold {
    # hold misses, each with the pins where a delay cell could go
    set paths [find_timing_paths -path_delay min -slack_max $target -group_path_count 10000 -endpoint_path_count 1]
    foreach path $paths {
      puts $channel [list hold [get_full_name [get_property $path endpoint]] [get_property $path slack] \
        [top_inputs $path]]
    }
  }
  setup {
    # setup through the pins that the hold step offers
    set pins [open $::env(FLAT_ECO_PINS)]
    foreach name [split [string trim [read $pins]] "\n"] {
      if {$name ne ""} {
        puts $channel [list through max $name [worst_through max $name]]
      }
    }
    close $pins
  }
  default {
    error "flat_eco_paths: unknown step $step"
  }
}
close $channel
