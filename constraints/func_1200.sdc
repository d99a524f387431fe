# The 1.2 GHz grade (grasse_prs_1200): the constraints of the 1.0625 GHz
# grade at an 833 ps core period. The port budgets keep their share of the
# period (the grade's limits: RE intake 355, pass-through and control 417,
# result port 337 and AXI4-Lite 797 ps of 1,666).

# CLOCKS
# Times in ps and loads in fF, the units of the kit's cells.
create_clock -name clk -period 833 [get_ports clk]

# The AXI clock is the core clock gated by aclken, high in every other cycle.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clk_div.u_gate.u_icg/GCLK]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# TEST CONTROLS
# Held off for sign-off. The flow leaves them free so that shift paths get hold repair.
if {![info exists ::env(SCAN_CONTROLS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Their setup belongs to the shift mode at 5 ns, so the flow does not repair it at 833 ps.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# PORT ELECTRICALS
# The stated driver, a BUFx2, on every input. An integrator's driver may be
# stronger, so input hold is closed with an ideal transition too: with
# INPUT_HOLD_IDEAL set (the flow's repair and the own input-hold check), the
# data inputs keep the driver for setup alone and have no transition for hold.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
if {[info exists ::env(INPUT_HOLD_IDEAL)]} {
  set_driving_cell -max -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

# CORE PORTS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set re_inputs [get_ports {re_valid re_data* re_tag*}]
set_input_delay {*}$core_clock -min 0 $re_inputs
set_input_delay {*}$core_clock -max 355 $re_inputs
set_output_delay {*}$core_clock -min 0 [get_ports re_ready]
set_output_delay {*}$core_clock -max 355 [get_ports re_ready]

set_input_delay {*}$core_clock -min 0 [get_ports pt_in_*]
set_input_delay {*}$core_clock -max 417 [get_ports pt_in_*]
set_output_delay {*}$core_clock -min 0 [get_ports pt_out_*]
set_output_delay {*}$core_clock -max 417 [get_ports pt_out_*]

set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_input_delay {*}$core_clock -max 337 [get_ports res_ready]
set_output_delay {*}$core_clock -min 0 [get_ports {res_valid res_data*}]
set_output_delay {*}$core_clock -max 337 [get_ports {res_valid res_data*}]

set control_inputs [get_ports {rst_n aclken scan_en test_mode scan_in*}]
set_input_delay {*}$core_clock -min 0 $control_inputs
set_input_delay {*}$core_clock -max 417 $control_inputs
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
set_output_delay {*}$core_clock -max 417 [get_ports scan_out*]

# AXI PORTS
set axi_clock [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                           s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                            s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_input_delay {*}$axi_clock -max 797 $axi_inputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs
set_output_delay {*}$axi_clock -max 797 $axi_outputs
