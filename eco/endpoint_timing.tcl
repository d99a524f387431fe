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

# PATHS THROUGH NEW CELLS
# The worst path through each pin named in TIMING_THROUGH, where the ECO added logic
if {[info exists ::env(TIMING_THROUGH)]} {
  set out [open $::env(TIMING_REPORT).through w]
  foreach name $::env(TIMING_THROUGH) {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      error "no pin $name"
    }
    set path [find_timing_paths -through $pin -path_delay $delay]
    if {$path eq ""} {
      error "no timed path through $name"
    }
    puts $out "$::env(TIMING_CORNER) $delay $name [format %.1f [get_property $path slack]] from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
  }
  close $out
  report_checks -path_delay $delay -through [lmap name $::env(TIMING_THROUGH) {get_pins [string map {[ \\[ ] \\]} $name]}] \
    -fields {fanout cap slew} -digits 1 > $::env(TIMING_REPORT).paths
}
