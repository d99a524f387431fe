# TIMING AT ONE CORNER
# One session a corner, as at sign-off, so that no corner's clock latency leaks into another.
read_db $::env(TIMING_ODB)
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -$::env(TIMING_PARASITICS)
}

set out [open $::env(TIMING_REPORT) w]
puts $out "corner $::env(TIMING_CORNER)"
puts $out "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $out "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $out "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $out "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $out

report_clock_latency >> $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {fanout} >> $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 5 >> $::env(TIMING_REPORT)
report_checks -from [all_inputs -no_clocks] -path_delay min_max >> $::env(TIMING_REPORT)
report_checks -to [all_outputs] -path_delay min_max >> $::env(TIMING_REPORT)

# PORT REGISTERS AGAINST THE MEAN
# Clock arrival at each rising-edge register of clk, midway between early and
# late, against the mean over all of them. Port registers are those that a
# port reaches, or that reach a port, through buffers alone.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc through_buffers {net direction} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$direction eq "load" && [$iterm isInputSignal]} {
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      } elseif {$direction eq "driver" && [$iterm isOutputSignal]} {
        if {[string match SDFH* $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend pending [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set port_regs [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [string match scan_* $name] || $name in {clk rst_n scan_en test_mode aclken}} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "load" : "driver"}]
  foreach inst [through_buffers [$bterm getNet] $direction] {
    dict set port_regs [$inst getName] $name
  }
}

set total 0.0
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set time [clock_arrival $pin]
  if {$time ne ""} {
    set total [expr {$total + $time}]
    incr count
  }
}
set mean [expr {$total / $count}]
set worst 0.0
set worst_name ""
dict for {name port} $port_regs {
  set time [clock_arrival [get_pins $name/CLK]]
  if {$time ne "" && abs($time - $mean) > abs($worst)} {
    set worst [expr {$time - $mean}]
    set worst_name "$name ($port)"
  }
}
set out [open $::env(TIMING_REPORT) a]
puts $out [format "clock_mean_ps %.1f over %d registers" $mean $count]
puts $out [format "port_register_offset_ps %.1f at %s, %d port registers" $worst $worst_name [dict size $port_regs]]
close $out
