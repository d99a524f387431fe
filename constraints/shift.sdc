# CLOCKS
# Times in ps and loads in fF, the units of the kit's cells.
create_clock -name clk -period 5000 [get_ports clk]

# test_mode holds the AXI clock gate open, so the AXI registers shift on every core edge.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 \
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
# scan_en and test_mode are left free, so that both inputs of every scan mux
# are timed (shift and capture at 200 MHz) and both controls are timed into
# the SE pins of the flops and clock gates. A constant, on the ports or on the
# SE pins, stops timing into those pins, and with SE held high OpenSTA passes
# only the falling edge of clk through the kit's clock gates.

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

# PORTS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock -min 0 [all_inputs -no_clocks]
set_input_delay {*}$core_clock -max 2500 [all_inputs -no_clocks]
set_output_delay {*}$core_clock -min 0 [all_outputs]
set_output_delay {*}$core_clock -max 2500 [all_outputs]
