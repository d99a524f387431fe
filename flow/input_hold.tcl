# INPUT HOLD AT ONE CORNER, ONE MODE AND ONE DRIVER
# Every data input has a minimum delay of 0 against the mean clock arrival.
# An integrator's driver is unknown, so hold from the inputs must be met both
# with the stated BUFx2 driver (HOLD_DRIVER=stated) and with an ideal input
# transition (HOLD_DRIVER=ideal, the SDC's INPUT_HOLD_IDEAL). One session for
# each, as at sign-off, with the parasitics of the routed layout.
read_db $::env(HOLD_ODB)
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
unset -nocomplain ::env(SCAN_CONTROLS_FREE) ::env(INPUT_HOLD_IDEAL)
switch -- $::env(HOLD_DRIVER) {
  stated {}
  ideal { set ::env(INPUT_HOLD_IDEAL) 1 }
  default { error "input_hold: HOLD_DRIVER must be stated or ideal, not $::env(HOLD_DRIVER)" }
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {![file exists $::env(HOLD_SPEF)]} {
  error "input_hold: no parasitics $::env(HOLD_SPEF)"
}
read_spef $::env(HOLD_SPEF)

set inputs [all_inputs -no_clocks]
set label "$::env(HOLD_MODE) $::env(HOLD_CORNER) $::env(HOLD_DRIVER)"
set paths [find_timing_paths -path_delay min -from $inputs -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "input_hold: no hold path from the inputs ($label)"
}
set worst [get_property [lindex $paths 0] slack]
set failing 0
foreach path $paths {
  if {[get_property $path slack] < 0} {
    incr failing
  }
}
report_checks -path_delay min -from $inputs -format full -digits 2 -fields {slew input}
puts [format "input_hold: %s: %d paths from %d inputs, worst slack %.2f ps, %d below 0" \
  $label [llength $paths] [llength $inputs] $worst $failing]
if {$failing > 0} {
  puts "input_hold: FAIL $label"
  exit 1
}
puts "input_hold: PASS $label"
