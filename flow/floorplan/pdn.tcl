source [file join [file dirname [info script]] common.tcl]

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The mesh ends in block pins on M8 and M9 at the die edges, where the modem's grid joins it
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7} {
  add_pdn_stripe -grid core -layer $layer -width [fp::strap $layer width] -spacing [fp::strap $layer spacing] \
    -pitch [fp::strap $layer pitch] -offset [fp::strap $layer offset]
}
foreach layer {M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width [fp::strap $layer width] -spacing [fp::strap $layer spacing] \
    -pitch [fp::strap $layer pitch] -offset [fp::strap $layer offset] -extend_to_boundary
}

# Above M6 the default via arrays break the cut spacing, so the cut pitch is given
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# M5 straps cross the horizontal M4 supply pins of every SRAM and meet the M6 straps of the core grid
set sram_masters {}
foreach inst [fp::macros] {
  set name [[$inst getMaster] getName]
  if {[lsearch -exact $sram_masters $name] < 0} {
    lappend sram_masters $name
  }
}
if {[llength $sram_masters] > 0} {
  define_pdn_grid -macro -cells $sram_masters -name sram -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid sram -layer M5 -width [fp::strap M5 width] -spacing [fp::strap M5 spacing] \
    -pitch [fp::strap M5 pitch] -offset 0.6
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}
