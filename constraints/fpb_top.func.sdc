current_design fpb_top

# clocks
set period 943
set apb_period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]

# mode
# scan_en is 0 in functional operation, so the scan muxes and clock-gate test enables are held off.
set_case_analysis 0 [get_ports scan_en]

# crossings between clk and pclk
# The two clocks are asynchronous. Every path between them ends in a two-flop synchronizer or in a register that
# takes held data once a synchronized request has arrived, so each is bounded to one clk period of the functional
# mode, without clock latency, and has no hold check.
set crossing 943
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing
# hold across the crossing from clk to pclk is not checked, since the receiving side samples asynchronously
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# bounded like the crossing from clk to pclk, for the same reason
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing
# hold across the crossing from pclk to clk is not checked, since the receiving side samples asynchronously
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn enter only the first stage of their reset synchronizers. They are bounded to one clk period,
# so that the release reaches both stages' neighbours in step, and have no hold check.
set main_reset_sync [get_cells {u_main_reset.u_sync.stage1*}]
set apb_reset_sync [get_cells {u_apb_reset.u_sync.stage1*}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $main_reset_sync $crossing
# the release of rst_n is asynchronous to clk, so it has no hold check
set_false_path -hold -from [get_ports rst_n] -to $main_reset_sync
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_sync $crossing
# the release of presetn is asynchronous to pclk, so it has no hold check
set_false_path -hold -from [get_ports presetn] -to $apb_reset_sync

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port groups
set camera_in [get_ports {cam0_tdata[*] cam0_tvalid cam0_tlast cam0_tuser}]
set camera_in [concat $camera_in [get_ports {cam1_tdata[*] cam1_tvalid cam1_tlast cam1_tuser}]]
set camera_out [get_ports {cam0_tready cam1_tready}]
set display_in [get_ports {disp0_tready disp1_tready}]
set display_out [get_ports {disp0_tdata[*] disp0_tvalid disp0_tlast disp0_tuser}]
set display_out [concat $display_out [get_ports {disp1_tdata[*] disp1_tvalid disp1_tlast disp1_tuser}]]
set axi_in [get_ports {m_axi_awready m_axi_wready m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid m_axi_arready}]
set axi_in [concat $axi_in [get_ports {m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]]
set axi_out [get_ports {m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]}]
set axi_out [concat $axi_out [get_ports {m_axi_awlock m_axi_awcache[*] m_axi_awprot[*] m_axi_awqos[*] m_axi_awvalid}]]
set axi_out [concat $axi_out [get_ports {m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid m_axi_bready}]]
set axi_out [concat $axi_out [get_ports {m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*]}]]
set axi_out [concat $axi_out [get_ports {m_axi_arburst[*] m_axi_arlock m_axi_arcache[*] m_axi_arprot[*]}]]
set axi_out [concat $axi_out [get_ports {m_axi_arqos[*] m_axi_arvalid m_axi_rready}]]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
# Chain 16 runs through the pclk registers, the other chains through the clk registers.
set scan_in_ports [get_ports scan_en]
set scan_out_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in_ports [concat $scan_in_ports [get_ports "scan_in\[$chain\]"]]
  set scan_out_ports [concat $scan_out_ports [get_ports "scan_out\[$chain\]"]]
}
set apb_scan_in [get_ports {scan_in[16]}]
set apb_scan_out [get_ports {scan_out[16]}]

# port budgets of the specification, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set camera_budget 380
set display_budget 425
set axi_budget 500
set scan_budget 500
set apb_outside [at_mean_arrival pclk]

set_input_delay {*}$outside -max $camera_budget $camera_in
set_input_delay {*}$outside -min 0 $camera_in
set_output_delay {*}$outside -max $camera_budget $camera_out
set_output_delay {*}$outside -min 0 $camera_out

set_input_delay {*}$outside -max $display_budget $display_in
set_input_delay {*}$outside -min 0 $display_in
set_output_delay {*}$outside -max $display_budget $display_out
set_output_delay {*}$outside -min 0 $display_out

set_input_delay {*}$outside -max $axi_budget $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max $axi_budget $axi_out
set_output_delay {*}$outside -min 0 $axi_out

set_input_delay {*}$apb_outside -max 5000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

set_input_delay {*}$apb_outside -max 500 $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max 500 $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

set_input_delay {*}$outside -max $scan_budget $scan_in_ports
set_input_delay {*}$outside -min 0 $scan_in_ports
set_output_delay {*}$outside -max $scan_budget $scan_out_ports
set_output_delay {*}$outside -min 0 $scan_out_ports
