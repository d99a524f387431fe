# CLOCK WIRES
# The platform estimates clock wires at the M1 value. The tree is routed on M5 and up.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Taken off the clock net before the tree is built, so that the builder does
# not put the SRAMs on a macro tree of their own, clocked well ahead of the flops.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [list $inst [$net getName]]
  $clock_pin disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held out of the tree"
