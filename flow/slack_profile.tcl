# SLACK PROFILE AT ONE CORNER
# Setup slack of every endpoint, one session a corner: worst and total negative
# slack by unit, the endpoints within 0, 25, 50 and 100 ps, and the worst paths
# with their start, end and depth. The unit of a register is its instance path
# without the register's own name, cut after three levels; ports count as
# "ports". Environment: as flow/corner_timing.tcl, with PROFILE_REPORT,
# PROFILE_PATHS (the number of worst paths, default 20) and TIMING_IDEAL.
read_db $::env(TIMING_ODB)
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}

# Before the tree (TIMING_IDEAL=1, at placement) the clocks are ideal.
set ideal [expr {[info exists ::env(TIMING_IDEAL)] && $::env(TIMING_IDEAL)}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(TIMING_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -$::env(TIMING_PARASITICS)
}

proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return ports
  }
  set parts [lrange $parts 0 end-1]
  # u_bank_a[0].u_sram.u_macro and its like are one unit: the bank
  return [join [lrange $parts 0 [expr {min(2, [llength $parts] - 1)}]] .]
}

set bins {0 25 50 100}
set within [dict create]
foreach bin $bins {
  dict set within $bin 0
}
set units [dict create]
set count 0
# Properties of pins and paths come in the SDC's unit (ps).
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    continue
  }
  incr count
  set name [get_full_name $pin]
  set unit [unit_of [regsub {/[^/]+$} $name {}]]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 1e9 0.0 0 0]
  }
  lassign [dict get $units $unit] wns tns ends failing
  set wns [expr {min($wns, $slack)}]
  if {$slack < 0} {
    set tns [expr {$tns + $slack}]
    incr failing
  }
  incr ends
  dict set units $unit [list $wns $tns $ends $failing]
  foreach bin $bins {
    if {$slack < $bin} {
      dict incr within $bin
    }
  }
}
if {$count == 0} {
  error "slack_profile: no timed endpoint"
}

set out [open $::env(PROFILE_REPORT) w]
puts $out "corner $::env(TIMING_CORNER)"
puts $out [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out "endpoints $count"
foreach bin $bins {
  puts $out [format "endpoints_below_%d_ps %d" $bin [dict get $within $bin]]
}
puts $out ""
puts $out [format "%-44s %9s %10s %7s %7s" unit wns_ps tns_ps ends failing]
set rows {}
dict for {unit figures} $units {
  lappend rows [list $unit {*}$figures]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row unit wns tns ends failing
  puts $out [format "%-44s %9.1f %10.1f %7d %7d" $unit $wns $tns $ends $failing]
}

# WORST PATHS
set wanted [expr {[info exists ::env(PROFILE_PATHS)] ? $::env(PROFILE_PATHS) : 20}]
set found {}
foreach path [find_timing_paths -path_delay max -group_path_count $wanted -endpoint_path_count 1 -sort_by_slack] {
  set cells [dict create]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [get_property $pin full_name]
    if {[string first / $inst] >= 0} {
      dict set cells [regsub {/[^/]+$} $inst {}] 1
    }
  }
  lappend found [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [dict size $cells]]
}
puts $out ""
puts $out "worst $wanted setup paths: slack_ps, cells on the path, start, end"
foreach path [lrange [lsort -real -index 0 $found] 0 [expr {$wanted - 1}]] {
  lassign $path slack start end cells
  puts $out [format "%8.1f %4d  %s  ->  %s" $slack $cells $start $end]
}
close $out
