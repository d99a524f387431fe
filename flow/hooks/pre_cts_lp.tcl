# CLOCK WIRES
# The platform estimates clock wires at the M1 value. The tree is routed on M5 and up.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Each SRAM's clock gate is taken off the clock net before the tree is built,
# so that the builder neither balances it with the registers nor puts the
# SRAM behind it on a macro tree. It is placed beside the SRAM's clock pin,
# so that only the short gated net toggles with the accesses, and is hung
# on the tree after it is built.
set block [ord::get_db_block]
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "SRAM clock gates: [$inst getName] has no clock gate on its clock pin"
  }
  set gate_clock [$gate findITerm CLK]
  lappend ::sram_gates [list $gate [[$gate_clock getNet] getName] $inst]
  $gate_clock disconnect

  lassign [$clock_pin getAvgXY] found pin_x pin_y
  $gate setLocation [expr {int($pin_x) - [[$gate getMaster] getWidth]}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
}
puts "Clock tree: [llength $::sram_gates] SRAM clock gates held out of the tree"
