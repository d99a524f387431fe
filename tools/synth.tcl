set out_dir [lindex $argv 0]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Each Liberty file once, LVT first so that flops and clock buffers are LVT,
# then SLVT for the datapath, and the SRAMs last: they are in ns, and the first file sets the units.
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# DONT USE
# DFFHQx4 has no scan twin, so every flop is a DFFHQN that the scan swap turns into an SDFH.
# Sequential cells and clock gates stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx*DC_*}
# Full-adder cells chain into slow ripple carries in the placed datapath.
set_dont_use {FAx1_ASAP7*}
set_dont_use {DFF*_SL DHL*_SL DLL*_SL ICG*_SL SDF*_SL}
if {[info exists ::env(SYNTH_EXTRA_DONT_USE)] && $::env(SYNTH_EXTRA_DONT_USE) ne ""} {
  set_dont_use $::env(SYNTH_EXTRA_DONT_USE)
}

# RULES
# Registers are kept as written, so the register-level check of sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables of wide register groups become clock gates. Instantiated gates stay as they are.
# SYNTH_GATE_MIN_BITS sets the smallest group; the released layouts use 8.
set gate_min_bits 8
if {[info exists ::env(SYNTH_GATE_MIN_BITS)] && $::env(SYNTH_GATE_MIN_BITS) ne ""} {
  set gate_min_bits $::env(SYNTH_GATE_MIN_BITS)
}
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits $gate_min_bits

# DESIGN
read_rtl -top $::env(DESIGN_TOP) -parameter NUM_ENTRIES=$::env(NUM_ENTRIES) {*}$::env(SYNTH_RTL_FILES)
link_design
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis is held to a tighter setup than sign-off. Its wire estimate missed
# the placed datapath adders by about 120 ps (scan cells, wires and repair),
# and with the true margin it built them as ripple chains.
set_clock_uncertainty -setup [expr {28 + $::env(SYNTH_SETUP_MARGIN)}] [all_clocks]

synthesize -stages $out_dir/stages

# REPORTS
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
report_wns -max > $out_dir/wns.rpt

write_netlist -flat $out_dir/grasse_prs.v
