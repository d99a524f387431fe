# Each finding prints a line that starts with CHECK FAIL
proc fail {what} {
  puts "CHECK FAIL: $what"
  incr ::failures
}
set ::failures 0

read_db $::env(STAGE_ODB)
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# CONSTRAINTS
# Unmatched names are warnings of read_sdc; the wrapper fails on them.
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $::env(CHECK_DIR)/check_setup.rpt
set report [open $::env(CHECK_DIR)/check_setup.rpt]
set text [read $report]
close $report
if {[string trim $text] ne ""} {
  fail "check_setup reports findings (check_setup.rpt)"
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other [$block getInsts] {
    if {![[$other getMaster] isBlock] || [string compare [$other getName] [$inst getName]] <= 0} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
if {[catch {check_placement -verbose -report_file_name $::env(CHECK_DIR)/placement.rpt} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
# Every supply pin on its net, then the grid of each net in one piece
set supply_net(POWER) VDD
set supply_net(GROUND) VSS
set loose 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set kind [$mterm getSigType]
    if {![info exists supply_net($kind)]} {
      continue
    }
    set net [[$inst getITerm $mterm] getNet]
    if {$net eq "NULL" || [$net getName] ne $supply_net($kind)} {
      if {$loose < 10} {
        fail "[$inst getName]/[$mterm getName] is not on $supply_net($kind)"
      }
      incr loose
    }
  }
}
if {$loose >= 10} {
  fail "$loose supply pins off their nets in all"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(CHECK_DIR)/$net.grid.rpt} message]} {
    fail "check_power_grid $net: $message"
  } elseif {$message == 0} {
    fail "check_power_grid $net found unconnected shapes or instances"
  }
}

if {$::failures} {
  puts "CHECK FAIL: $::failures findings"
  exit 1
}
puts "CHECK PASS: placed database"
