foreach lib $::env(REACH_LIBS) {
  read_liberty $lib
}
read_verilog $::env(REACH_NETLIST)
link_design grasse_prs
read_spef $::env(REACH_SPEF)

# CONSTRAINTS
# Read as at sign-off: parasitics first, the built tree, propagated clocks.
unset -nocomplain ::env(SCAN_CONTROLS_FREE) ::env(INPUT_HOLD_IDEAL)
set ::clock_tree_built 1
read_sdc $::env(REACH_SDC)
set_propagated_clock [all_clocks]

# A full update comes first, because OpenSTA 3.1 can end with a segmentation
# fault when a pin's arrival is the first query after port delays with a
# reference pin.
report_wns -digits 2

# RISING EDGES AT THE REGISTERS
# A pin counts when the rising edge of some clock arrives there as a rise.
# The SRAM clock pins are among the register clock pins. The output is taken
# by OpenSTA's own redirection, because with_output_to_variable in OpenSTA 3.1
# returns the command's result and drops its output.
set mode $::env(REACH_MODE)
set pins [all_registers -clock_pins]
set reached 0
set missed {}
foreach pin $pins {
  sta::redirect_string_begin
  report_arrival -digits 2 $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(\S+ \^\) r -?[0-9.]+:-?[0-9.]+} $text]} {
    incr reached
  } else {
    lappend missed [get_full_name $pin]
  }
}

set report [open $::env(REACH_REPORT) w]
set total [llength $pins]
set line "clock_reach $mode: $reached of $total register clock pins see a rising edge"
puts $line
puts $report $line
foreach name $missed {
  puts $report "no rising edge: $name"
}
close $report

if {$total == 0} {
  puts "clock_reach $mode: FAIL, no register clock pins"
  exit 1
}
if {[llength $missed] > 0} {
  puts "clock_reach $mode: FAIL, no rising edge at [join [lrange $missed 0 4] { }] ..."
  exit 1
}
puts "clock_reach $mode: PASS"
