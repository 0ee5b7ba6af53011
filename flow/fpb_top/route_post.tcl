# The port budgets count from the registers' mean clock arrival, which the constraints compute when they are read.
# They are read again on the extracted layout, so that the repair works to the budgets that sign-off will see
# rather than to those of the placement estimate.
source [file dirname [info script]]/../scripts/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(ROUTED_REPAIR_HOOK)
source [file dirname [info script]]/eco_hold.tcl
source [file dirname [info script]]/flat_eco.tcl

# the grid's crossings above the signal layers, with full via arrays
source [file dirname [info script]]/grid_vias.tcl
