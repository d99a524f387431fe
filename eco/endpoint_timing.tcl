# SLACK AT THE PATCHED REGISTERS
# One corner a session, on sign-off's parasitics of the layout.
read_db $::env(TIMING_ODB)
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set delay [expr {$::env(TIMING_CORNER) eq "FF" ? "min" : "max"}]
set out [open $::env(TIMING_REPORT) w]
foreach name $::env(TIMING_ENDPOINTS) {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]/D]
  if {[llength $pin] != 1} {
    error "no D pin of $name"
  }
  set path [find_timing_paths -to $pin -path_delay $delay]
  puts $out "$::env(TIMING_CORNER) $delay $name [format %.1f [get_property $path slack]] from [get_full_name [get_property $path startpoint]]"
}
puts $out "$::env(TIMING_CORNER) $delay worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]"
close $out
report_checks -path_delay $delay -to [lmap name $::env(TIMING_ENDPOINTS) {get_pins [string map {[ \\[ ] \\]} $name]/D}] \
  -fields {fanout cap slew} -digits 1 >> $::env(TIMING_REPORT)
