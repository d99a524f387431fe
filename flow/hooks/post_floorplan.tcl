# ROUTER SETTINGS
if {[info exists ::env(TOOL_SETUP_TCL)] && $::env(TOOL_SETUP_TCL) ne ""} {
  source $::env(TOOL_SETUP_TCL)
}

# SCAN SWAP
# Every DFFHQN becomes the SDFH of its drive. scan_replace crashes on this
# platform, so the swap is done on the database: record the pins, remove the
# flop, and create the scan flop under the same name.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set pins $pin $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

# CLOCK GATES
# Inferred gates have their test enable tied low. In shift scan_en must hold them open.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL"} {
    $test_pin connect $scan_enable_net
    incr opened
    continue
  }
  set tied 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    $test_pin disconnect
    $test_pin connect $scan_enable_net
    incr opened
  }
}

# Remove ties that now drive nothing
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

puts "Scan swap: $swapped flops to SDFH, $opened clock gates opened by scan_en"
