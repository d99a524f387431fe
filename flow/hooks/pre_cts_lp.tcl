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

# Synthesis gives an ICGx2, which takes 42.5 ps at FF into the 25 fF SRAM
# clock pin. An ICGx4 takes 30.9 ps, and an ICGx5 no less than 29.7, so the
# x4 is used: the earlier SRAM clock is what the SRAM's 50 ps hold time needs.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

# Each gate gets a free, legal place in the row nearest its SRAM's clock pin,
# against the SRAM's edge, and is kept there (FIRM). Left to the legaliser,
# the gates of u_acc and u_twiddle moved 18 and 10 um from their pins into
# free sites, and the longer wire delayed the SRAM clock by up to 15 ps.
proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

proc place_beside_pin {block gate sram pin_x pin_y} {
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set macro_box [$sram getBBox]
  set left_side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set reach 12000

  # Fixed cells, macros and blockages around the pin
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $pin_x - $reach || [$box xMin] > $pin_x + $reach
        || [$box yMax] < $pin_y - $reach || [$box yMin] > $pin_y + $reach} {
      continue
    }
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Rows by their distance from the pin, then sites away from the SRAM
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $reach} {
      lappend rows [list $distance $row]
    }
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] origin_x origin_y
    if {$left_side} {
      set x [expr {$origin_x + (([$macro_box xMin] - $width - $origin_x) / $site_width) * $site_width}]
      set step [expr {-$site_width}]
    } else {
      set x [expr {$origin_x + (([$macro_box xMax] - $origin_x + $site_width - 1) / $site_width) * $site_width}]
      set step $site_width
    }
    for {set try 0} {$try < 60} {incr try} {
      set candidate [list $x $origin_y [expr {$x + $width}] [expr {$origin_y + $height}]]
      if {$x >= [$box xMin] && $x + $width <= [$box xMax] && ![overlaps $candidate $fixed]
          && ![overlaps $candidate [list [list [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]]]]} {
        $gate setOrient [$row getOrient]
        $gate setLocation $x $origin_y
        $gate setPlacementStatus FIRM
        return [expr {(abs($x + $width / 2 - $pin_x) + abs($origin_y + $height / 2 - $pin_y)) / 1000.0}]
      }
      incr x $step
    }
  }
  error "SRAM clock gates: no free place for [$gate getName] beside [$sram getName]"
}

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
  $gate swapMaster $sram_gate_master
  set gate_clock [$gate findITerm CLK]
  lappend ::sram_gates [list $gate [[$gate_clock getNet] getName] $inst]
  $gate_clock disconnect

  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set distance [place_beside_pin $block $gate $inst [expr {int($pin_x)}] [expr {int($pin_y)}]]
  puts [format "Clock tree: %s placed %.2f um from the clock pin of %s" [$gate getName] $distance [$inst getName]]
}
puts "Clock tree: [llength $::sram_gates] SRAM clock gates held out of the tree"
