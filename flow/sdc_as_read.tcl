foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design grasse_prs
read_spef $::env(SDC_SPEF)

# CONSTRAINTS
# Read as at sign-off: parasitics first, the built tree, propagated clocks.
unset -nocomplain ::env(SCAN_CONTROLS_FREE) ::env(INPUT_HOLD_IDEAL)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)

# A full update comes first. OpenSTA 3.1 ends with a segmentation fault when
# a pin's arrival is the first query after port delays with a reference pin.
report_wns -digits 2
report_worst_slack -min -digits 2

set report [open $::env(SDC_REPORT) w]

# REFERENCE PINS
# Each register clock pin that port delays count from, in this file or in
# the one named in SDC_ALSO, with its offset from the mean clock arrival
# that the committed file aims at (only where that file defines the mean).
set pins {}
foreach path [concat [list $::env(SDC_OUT)] [expr {[info exists ::env(SDC_ALSO)] ? $::env(SDC_ALSO) : ""}]] {
  set file [open $path]
  set text [read $file]
  close $file
  foreach {match clock name} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] [^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set pins "[expr {$path eq $::env(SDC_OUT) ? "read" : "also"}] $clock $name" 1
  }
}
foreach key [dict keys $pins] {
  lassign $key source clock name
  set pin [get_pins $name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    puts $report "reference $source $clock $name none"
  } elseif {[info commands mean_clock_arrival] ne ""} {
    puts $report [format "reference %s %s %s %.2f" $source $clock $name [expr {($late + $early) / 2 - [mean_clock_arrival $clock]}]]
  } else {
    puts $report "reference $source $clock $name rising"
  }
}

# PORTS WITHOUT A TIMED PATH
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set slack [get_property $port slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts $report "untimed [get_full_name $port]"
  }
}
puts $report "# end"
close $report
