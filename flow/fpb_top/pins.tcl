set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# clock root at the south centre, where the trunk to the quad centre starts
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list [expr {$width / 2}] 0] -force_to_die_boundary

# The AXI read channels stand over the top of the plain channel, which leads to the arbiter and the fill
# broadcast, and the write channels over the west region, where the pyramid writer lies.
set north_west [[$block findInst u_slice0] getBBox]
set north_east [[$block findInst u_slice1] getBBox]
set west [expr {[$north_west xMin] / double($dbu)}]
set channel [expr {([$north_west xMax] + [$north_east xMin]) / 2.0 / $dbu}]
set reach 80
set_io_pin_constraint -pin_names [ports {m_axi_ar* m_axi_r*}] \
  -region [format "top:%.3f-%.3f" [expr {$channel - $reach}] [expr {$channel + $reach}]]
set_io_pin_constraint -pin_names [ports {m_axi_aw* m_axi_w* m_axi_b*}] -region [format "top:0-%.3f" $west]

# other interfaces by edge, with each eye's display on its own half of the east edge
set middle [format %.3f [expr {$height / 2}]]
set_io_pin_constraint -pin_names [ports {cam0_* cam1_* apb_* pclk presetn}] -region left:*
set_io_pin_constraint -pin_names [ports {disp0_*}] -region right:$middle-[format %.3f $height]
set_io_pin_constraint -pin_names [ports {disp1_*}] -region right:0-$middle
set_io_pin_constraint -pin_names [ports {rst_n scan_*}] -region bottom:*
