set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last
read_liberty {*}$::env(SYNTH_LIBERTY)
set_dont_use $::env(SYNTH_DONT_USE)
read_lef {*}$::env(SYNTH_LEF)

# sources
set blackbox_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $top -library_dir $::env(SYNTH_LIBRARY_DIR) {*}$blackbox_options {*}$::env(SYNTH_SOURCES)

# Registers keep their names and polarity, also constant and equal ones, so that the equivalence check and
# sign-off's RTL check can pair every register of the netlist with its source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port delays count from the mean clock arrival at the registers, so the clock reaches them with no latency here.
# The estimate otherwise gives every input the depth of the tree. The layout also loses about 5% of a path to scan
# flops and placement, which the estimate takes as a derate.
set_clock_latency 0 [all_clocks]
set_layout_estimate -figures {derate 0.05}

if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  synthesize -stages $out/stages -like $::env(SYNTH_LIKE)
} else {
  synthesize -stages $out/stages
}

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
report_choices > $out/choices.txt
