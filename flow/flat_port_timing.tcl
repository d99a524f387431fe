foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_NETLIST)
link_design grasse_prs

# CONSTRAINTS
# The models' own: scan controls held off, budgets from the built tree, and
# the SPEF read after the SDC as in the session that wrote them.
unset -nocomplain ::env(SCAN_CONTROLS_FREE) ::env(INPUT_HOLD_IDEAL)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_SPEF)

proc ps {time} {
  format %.2f [sta::time_sta_ui $time]
}

# Each figure is the one that a model arc stands for: port to register
# against the register's clock latency, or clock port to output port.
# Port delays, uncertainty and pessimism removal are left out of both. The
# path's own arrival is taken, since the path end's adds the shift between
# launch and capture edges of two clocks (clk into axi_clk registers).
set figures [open $::env(FLAT_FIGURES) w]
puts $figures "# port kind ps endpoint"

# INPUTS
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 1] {
    set path [$end path]
    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
    if {![$end is_check]} {
      puts $figures "$name through [ps $data] [get_full_name [$end pin]]"
      continue
    }
    set latency [$end target_clk_delay]
    if {[$end min_max] eq "max"} {
      puts $figures "$name setup [ps [expr {$data - $latency + [$end margin]}]] [get_full_name [$end pin]]"
    } else {
      puts $figures "$name hold [ps [expr {$latency - $data + [$end margin]}]] [get_full_name [$end pin]]"
    }
  }
}

# OUTPUTS
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach end [find_timing_paths -to $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 1000] {
    set path [$end path]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
      error "no launch clock in the path tag [$path tag] to $name"
    }
    set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set kind [expr {[$end min_max] eq "max" ? "late" : "early"}]
    set start [get_full_name [[$path start_path] pin]]
    puts $figures "$name $kind [ps [expr {[$path arrival] - $launch}]] $start"
  }
}
puts $figures "# end"
close $figures
puts "flat: [llength [all_inputs -no_clocks]] inputs and [llength [all_outputs]] outputs timed"
