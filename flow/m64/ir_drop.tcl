# STATIC DROP OF ONE SUPPLY NET (own check of the derivative)
# Sign-off's power check prices the workload on the final netlist and then
# stops at the stated SRAM figures (signoff/pending), so its per-instance
# Liberty power is read from its instance table, the stated figure of each
# SRAM master is added to that SRAM, and the router's drop analysis solves
# the grid fed at the sign-off configuration's source points.
#   IR_ODB IR_LIBS IR_INSTANCES IR_STATED (master=mW ...) IR_SOURCES (x,y per line)
#   IR_NET IR_VOLTS IR_SCALE (on every power) IR_LIMIT_PCT IR_REPORT
read_db $::env(IR_ODB)
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
array set stated {}
foreach entry $::env(IR_STATED) {
  lassign [split $entry =] master mw
  set stated($master) [expr {$mw * 1e-3}]
}
set scale $::env(IR_SCALE)

# POWER BY INSTANCE
set table [open $::env(IR_INSTANCES)]
gets $table header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "ir_drop: unexpected header in $::env(IR_INSTANCES): $header"
}
set count 0
set total 0.0
set missing 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell - - - watts
  if {![string is double -strict $watts]} {
    error "ir_drop: unparsed line: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  set master [[$inst getMaster] getName]
  if {[info exists stated($master)]} {
    set watts [expr {$watts + $stated($master)}]
  }
  set watts [expr {$watts * $scale}]
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $table
if {$missing > 0} {
  error "ir_drop: $missing instances of the table are not in the database"
}
foreach master [array names stated] {
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      incr placed
    }
  }
  puts [format "ir_drop: %s placed %d times, %.2f mW stated each" $master $placed [expr {$stated($master) * 1e3}]]
}

# SOURCES
set ground [expr {$::env(IR_NET) eq "VSS"}]
set source_volts [expr {$ground ? 0.0 : $::env(IR_VOLTS)}]
set vsrc [file join [file dirname $::env(IR_REPORT)] $::env(IR_NET).vsrc]
set out [open $vsrc w]
set sources 0
foreach point [split [string trim $::env(IR_SOURCES)] "\n"] {
  lassign [split $point ,] x y
  puts $out "$x, $y, 1.6, $source_volts"
  incr sources
}
close $out
if {$sources == 0} {
  error "ir_drop: no source points for $::env(IR_NET)"
}

set_pdnsim_net_voltage -net $::env(IR_NET) -voltage $source_volts
set voltages [file join [file dirname $::env(IR_REPORT)] $::env(IR_NET).voltage.csv]
analyze_power_grid -net $::env(IR_NET) -vsrc $vsrc -voltage_file $voltages

# WORST DROP FROM THE PIN VOLTAGES
set worst 0.0
set worst_at ""
set csv [open $voltages]
gets $csv
set pins 0
while {[gets $csv line] >= 0} {
  set fields [split $line ,]
  set volts [lindex $fields end]
  if {![string is double -strict $volts]} {
    continue
  }
  incr pins
  if {$ground} {
    set drop $volts
  } else {
    set drop [expr {$::env(IR_VOLTS) - $volts}]
  }
  if {$drop > $worst} {
    set worst $drop
    set worst_at [lrange $fields 0 end-1]
  }
}
close $csv
if {$pins == 0} {
  error "ir_drop: no pin voltages in $voltages"
}
set pct [expr {100.0 * $worst / $::env(IR_VOLTS)}]
set report [open $::env(IR_REPORT) w]
puts $report [format "net %s power %.2f mW over %d instances, %d source points, %d pins, worst drop %.2f mV (%.2f%%) at %s" \
  $::env(IR_NET) [expr {$total * 1e3}] $count $sources $pins [expr {$worst * 1e3}] $pct $worst_at]
close $report
puts [format "ir_drop: net %s power %.2f mW, worst drop %.2f mV (%.2f%%) at %s" $::env(IR_NET) [expr {$total * 1e3}] \
  [expr {$worst * 1e3}] $pct $worst_at]
if {$pct > $::env(IR_LIMIT_PCT)} {
  puts [format "ir_drop: FAIL %s drops %.2f%%, over %.2f%%" $::env(IR_NET) $pct $::env(IR_LIMIT_PCT)]
  exit 1
}
puts [format "ir_drop: PASS %s drops %.2f%%, at most %.2f%%" $::env(IR_NET) $pct $::env(IR_LIMIT_PCT)]
