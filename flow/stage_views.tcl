read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_sdc $::env(STAGE_SDC)
if {$::env(STAGE_TREE)} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set cells 0
set flops 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  incr cells
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    incr flops
  }
  if {[string match BUF* $master] || [string match HB* $master]} {
    incr buffers
  }
}
set summary [open $::env(STAGE_SUMMARY) w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "buffers $buffers"
# Slack from placement wire estimates at the slow corner; cells are not placed before global placement
if {$::env(STAGE_TIMED)} {
  puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
}
close $summary
