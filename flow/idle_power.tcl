# POWER OF A QUIET WINDOW
# The routed database with its TT parasitics and the switching activity that a
# gate-level simulation of the window dumped. Every figure is in mW.

proc fail {message} {
  puts "IDLE POWER FAIL: $message"
  exit 1
}

proc milliwatts {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# INPUTS
foreach name {IDLE_ODB IDLE_SPEF IDLE_SDC IDLE_PERIOD IDLE_LIBS IDLE_VCD IDLE_SCOPE IDLE_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(IDLE_ODB) $::env(IDLE_SPEF) $::env(IDLE_SDC) $::env(IDLE_VCD) {*}$::env(IDLE_LIBS)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
# The function mode holds scan_en and test_mode at 0 only without this variable.
if {[info exists ::env(SCAN_CONTROLS_FREE)]} {
  fail "SCAN_CONTROLS_FREE is set, which leaves scan_en and test_mode free"
}
set out $::env(IDLE_OUT)
file mkdir $out

read_db $::env(IDLE_ODB)
foreach lib $::env(IDLE_LIBS) {
  read_liberty $lib
}

# MACROS
# A macro with no Liberty cell would be priced at nothing.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    fail "no Liberty view of [$master getName] ([$inst getName]) in IDLE_LIBS"
  }
}
set ::clock_tree_built 1
read_sdc $::env(IDLE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IDLE_SPEF)

# PERIOD
# The clock network is priced at the SDC's period, not the dump's, so the
# SDC must clock clk at the period of the run (IDLE_PERIOD, in ns).
set sdc_period [get_property [get_clocks clk] period]
set run_period [expr {$::env(IDLE_PERIOD) * 1000.0}]
if {abs($sdc_period - $run_period) > 0.5} {
  fail "$::env(IDLE_SDC) clocks clk at $sdc_period ps, the run at $run_period ps"
}

# PARASITICS
# Unloaded SRAM outputs and unused address bits have no parasitics of their
# own. A SPEF of another layout leaves drivers bare or loads unjoined.
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> bare_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_drivers]} {
  fail "no count in report_parasitic_annotation: $text"
}
# Spare cells drive open outputs, which have no wire to extract.
set spare_outputs [llength [get_pins -quiet -of_objects [get_cells -quiet spare_*] -filter "direction == output"]]
set bare_drivers [expr {max(0, $bare_drivers - $spare_outputs)}]
set net_count [llength [get_nets *]]
if {$bare_drivers > 0.005 * $net_count || $partial_drivers > 0} {
  fail "$bare_drivers bare and $partial_drivers partly annotated of $net_count nets from $::env(IDLE_SPEF)"
}

# ACTIVITY
# At least IDLE_MIN_ANNOTATED (0.95 by default) of the pins must take their
# activity from the dump, or the scope or the netlist is wrong.
read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)
with_output_to_variable text {report_activity_annotation}
set sources [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    dict set sources $source $count
  }
}
if {![dict exists $sources unannotated]} {
  fail "no count in report_activity_annotation: $text"
}
set pin_count [tcl::mathop::+ {*}[dict values $sources]]
set from_dump [expr {[dict exists $sources vcd] ? [dict get $sources vcd] : 0}]
set unannotated [dict get $sources unannotated]
set min_share [expr {[info exists ::env(IDLE_MIN_ANNOTATED)] ? $::env(IDLE_MIN_ANNOTATED) : 0.95}]
if {$pin_count == 0 || $from_dump < $min_share * $pin_count} {
  fail "$from_dump of $pin_count pins annotated from $::env(IDLE_VCD), fewer than $min_share of them"
}

# CLOCK PINS
# The clock network takes its activity from the clocks, not from the dump,
# and the AXI clock is propagated through the logic of its gate, not its
# latch: 1.5 times the rate that the dump shows. The cells on those pins are
# listed so that the excess can be bounded.
set propagated [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[lindex [get_property $pin activity] 2] eq "propagated"} {
    dict set propagated [get_cells -of_objects $pin] 1
  }
}

# POWER
# Reports in text, each of whose rows must parse: the groups, then the
# clock gates, the flops and the cells on propagated clock pins one by one.
# The SRAMs are edge-triggered registers too, so they are taken off the flops.
set clock_gates [get_cells -filter {is_clock_gate == true}]
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell is_memory] ne "true" && [get_property $cell is_memory] ne "1"} {
    lappend flops $cell
  }
}
report_power -digits 4 > $out/power.rpt
report_power -instances $clock_gates -digits 4 > $out/clock_gates.rpt
report_power -instances $flops -digits 4 > $out/flops.rpt
if {[dict size $propagated] > 0} {
  report_power -instances [dict keys $propagated] -digits 4 > $out/propagated.rpt
}

set number {[-+]?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}

proc report_rows {path} {
  if {![file isfile $path]} {
    fail "report_power wrote no $path"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

proc instance_sum {path count} {
  set sum 0.0
  set rows 0
  foreach line [report_rows $path] {
    if {[regexp {^\s*$} $line] || [regexp {^\s*(Internal|Power|-+)\s} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp "^\\s*($::number)\\s+($::number)\\s+($::number)\\s+($::number)\\s+\\S+\\s*\$" $line -> \
          internal switching leakage total]} {
      fail "cannot parse in $path: $line"
    }
    set sum [expr {$sum + $total}]
    incr rows
  }
  if {$rows != $count} {
    fail "$path lists $rows cells, expected $count"
  }
  return $sum
}

set rows [report_rows $out/power.rpt]
if {[lsearch -regexp $rows {Power \(Watts\)}] < 0} {
  fail "no unit line in $out/power.rpt"
}
foreach line $rows {
  if {[regexp "^(Sequential|Combinational|Clock|Macro|Pad|Total)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s" \
        $line -> group internal switching leakage total]} {
    set group_total($group) $total
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![info exists group_total($group)]} {
    fail "no row for group $group in $out/power.rpt"
  }
}
set gate_power [instance_sum $out/clock_gates.rpt [llength $clock_gates]]
set flop_power [instance_sum $out/flops.rpt [llength $flops]]
set propagated_power 0.0
if {[dict size $propagated] > 0} {
  set propagated_power [instance_sum $out/propagated.rpt [dict size $propagated]]
}

# GROUPS
# The clock gates are part of the tool's clock group and the flops of its
# sequential group; what is left of both goes to the clock network and to other.
set tolerance [expr {1e-3 * $group_total(Total)}]
if {$gate_power > $group_total(Clock) + $tolerance} {
  fail "clock gates [milliwatts $gate_power] mW exceed the clock group [milliwatts $group_total(Clock)] mW"
}
if {$flop_power > $group_total(Sequential) + $tolerance} {
  fail "flops [milliwatts $flop_power] mW exceed the sequential group [milliwatts $group_total(Sequential)] mW"
}
set parts [dict create \
  total         $group_total(Total) \
  srams         $group_total(Macro) \
  clock_network [expr {$group_total(Clock) - $gate_power}] \
  clock_gates   $gate_power \
  flops         $flop_power \
  other         [expr {$group_total(Total) - $group_total(Macro) - $group_total(Clock) - $flop_power}]]

set summary [open $out/idle_power.txt w]
puts $summary "# generated by flow/idle_power.tcl"
foreach {name watts} $parts {
  set line "IDLE POWER $name [milliwatts $watts] mW"
  puts $line
  puts $summary $line
}
foreach line [list \
  "IDLE POWER unannotated_pins $unannotated of $pin_count" \
  "IDLE POWER cells [llength $clock_gates] clock gates, [llength $flops] flops" \
  "IDLE POWER propagated_clock_cells [dict size $propagated] [milliwatts $propagated_power] mW"] {
  puts $line
  puts $summary $line
}
close $summary
