set out $::env(FAULT_DIR)
file mkdir $out

# An SDC name that matches nothing, and an output left without a delay
set source [open $::env(CHECK_SDC)]
set text [read $source]
close $source
set wrong [open $out/wrong_name.sdc w]
puts $wrong [string map {{get_ports res_ready]} {get_ports res_ready_typo]}} $text]
close $wrong
set open_output [open $out/unconstrained.sdc w]
puts $open_output [regsub -all -line {^set_output_delay .*re_ready.*$} $text {}]
close $open_output

# A macro moved onto another
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set banks {}
set wide {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { lappend banks $inst }
    fakeram_256x128 { lappend wide $inst }
  }
}
lassign $banks first second
lassign [$first getLocation] x y
lassign [$second getLocation] x_second y_second
$second setPlacementStatus PLACED
$second setLocation [expr {$x + 2000}] $y
$second setPlacementStatus FIRM
write_db $out/macro_overlap.odb
$second setPlacementStatus PLACED
$second setLocation $x_second $y_second
$second setPlacementStatus FIRM

# A macro supply pin taken off its net
set macro [lindex $wide 0]
foreach iterm [$macro getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
write_db $out/supply_open.odb
