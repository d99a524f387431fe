# SRAM CLOCK GATES
# For each SRAM: setup of its gate's enable, the gate's and the SRAM's clock
# arrival, the skew from gate to SRAM and the worst hold at the SRAM's inputs.
# One corner a session, on sign-off's parasitics of the layout.
read_db $::env(GATES_ODB)
foreach lib $::env(GATES_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(GATES_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GATES_SPEF)

proc arrival {pin} {
  with_output_to_variable text {report_arrival $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "sram_gates: no arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock buffers between the clock port and a net: 0 for the root net
proc tree_level {net} {
  set level 0
  while {$level < 64} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return $level
    }
    set cell [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $cell ref_name]]} {
      return $level
    }
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    incr level
  }
  error "sram_gates: no root above [get_full_name $net]"
}

proc worst_slack {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set out [open $::env(GATES_REPORT) w]
puts $out "# corner $::env(GATES_CORNER): sram gate gate_cell enable_setup_ps gate_clk_ps sram_clk_ps gate_to_sram_ps tap_level writers_mean_ps lead_ps worst_input_hold_ps input_setup_ps output_setup_ps hold_cells_at_inputs"
set count 0
foreach sram [get_cells -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $sram]
  set clock_pin [get_pins $name/clk]
  set gate ""
  foreach driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
    if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set gate [get_cells -of_objects $driver]
    }
  }
  if {$gate eq ""} {
    error "sram_gates: $name has no clock gate"
  }
  set gate_name [get_full_name $gate]
  set enable [find_timing_paths -to [get_pins $gate_name/ENA] -path_delay max]
  if {$enable eq ""} {
    error "sram_gates: the enable of $gate_name is not timed"
  }
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set worst 1e9
  foreach pin $inputs {
    if {[get_full_name $pin] eq "$name/clk"} {
      continue
    }
    set path [find_timing_paths -to $pin -path_delay min]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  set holds 0
  foreach pin $inputs {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      if {[string match hold* [get_full_name [get_cells -of_objects $driver]]]} {
        incr holds
      }
    }
  }
  set gate_clock [arrival [get_pins $gate_name/CLK]]
  set sram_clock [arrival $clock_pin]

  # The tap is the tree net that feeds the gate, through the SRAM's own
  # feed buffer where there is one.
  set feed [get_nets -of_objects [get_pins $gate_name/CLK]]
  set feed_driver [get_cells -of_objects [get_pins -of_objects $feed -filter "direction == output"]]
  if {[string match sram_clock_driver* [get_full_name $feed_driver]]} {
    set feed [get_nets -of_objects [get_pins [get_full_name $feed_driver]/A]]
  }
  set level [tree_level $feed]

  set writers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[string first "/" [get_full_name $start]] >= 0
        && [string match SDFH* [get_property [get_cells -of_objects $start] ref_name]]} {
      lappend writers [arrival $start]
    }
  }
  if {[llength $writers] == 0} {
    error "sram_gates: no registers write $name"
  }
  set writers_mean [expr {[tcl::mathop::+ {*}$writers] / double([llength $writers])}]

  set data_inputs {}
  foreach pin $inputs {
    if {[get_full_name $pin] ne "$name/clk"} {
      lappend data_inputs $pin
    }
  }
  set input_setup [worst_slack [find_timing_paths -to $data_inputs -path_delay max -group_path_count 1]]
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set output_setup [worst_slack [find_timing_paths -through $outputs -path_delay max -group_path_count 1]]
  if {$input_setup > 1e8 || $output_setup > 1e8} {
    error "sram_gates: no setup path into or out of $name"
  }
  puts $out [format "%s %s %s %.1f %.1f %.1f %.1f %d %.1f %.1f %.1f %.1f %.1f %d" $name $gate_name \
    [get_property $gate ref_name] [get_property $enable slack] $gate_clock $sram_clock [expr {$sram_clock - $gate_clock}] \
    $level $writers_mean [expr {$writers_mean - $sram_clock}] $worst $input_setup $output_setup $holds]
  incr count
}
close $out
# Ten SRAMs, or GATES_SRAMS (twelve in the derivative grasse_prs_m64)
set expected [expr {[info exists ::env(GATES_SRAMS)] ? $::env(GATES_SRAMS) : 10}]
if {$count != $expected} {
  error "sram_gates: $count SRAMs, not $expected"
}
