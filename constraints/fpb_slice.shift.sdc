current_design fpb_slice

# clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# mode
# scan_en is 1 while the chains shift, so every register takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port groups
set control_in [get_ports {rst_n slice_id[*] cfg_*}]
set request_in [get_ports req_ready]
set request_out [get_ports {req_valid req_level[*] req_row[*] req_group[*] req_len[*]}]
set fill_in [get_ports fill_*]
set pixel_in [get_ports pix_ready]
set pixel_out [get_ports {pix_valid pix_data[*] pix_sof pix_eol}]
set status_out [get_ports sts_*]
set scan_in_ports [get_ports {scan_en scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]

# port budgets
# Every port has half the shift period outside the slice.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_delay [expr {0.50 * $period}]

set inputs [concat $control_in $request_in $fill_in $pixel_in $scan_in_ports]
set outputs [concat $request_out $pixel_out $status_out $scan_out_ports]
set_input_delay {*}$outside -max $port_delay $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_delay $outputs
set_output_delay {*}$outside -min 0 $outputs
