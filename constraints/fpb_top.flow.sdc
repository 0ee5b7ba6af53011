source [file join [file dirname [info script]] fpb_top.func.sdc]

# The layout flow leaves scan_en free, so that the scan paths get hold repair and scan_en a buffer tree. Sign-off's
# modes hold it.
unset_case_analysis [get_ports scan_en]

# In the functional mode scan_en is held at 0, and in the shift mode its paths have the 10 ns of the scan clock. Left
# free here for buffering and hold repair only, its setup against the functional clock is not a real path.
set_false_path -setup -from [get_ports scan_en]

# Flat timing counts the clk port budgets from the assembly's mean clock arrival, which lies later than the one that
# the top's own registers give, so inputs have less setup and outputs less hold there. The flat ECO sets the shift
# that it measures, and the repair after routing then works to the shifted budgets.
if {[info exists ::flat_port_shift]} {
  lassign $::flat_port_shift input_shift output_shift
  foreach {ports budget} [list $camera_in $camera_budget $display_in $display_budget $axi_in $axi_budget \
      $scan_in_ports $scan_budget] {
    set_input_delay {*}$outside -max [expr {$budget + $input_shift}] $ports
  }
  foreach ports [list $camera_out $display_out $axi_out $scan_out_ports] {
    set_output_delay {*}$outside -min [expr {-$output_shift}] $ports
  }
}
