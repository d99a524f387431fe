source [file join [file dirname [info script]] .. floorplan common.tcl]

proc fp::place_macro {inst x y orient} {
  # Orientation changes the origin: MY mirrors about the cell's own y axis, so keep the lower-left corner at x
  $inst setOrient $orient
  $inst setLocation [fp::to_dbu $x] [fp::to_dbu $y]
  set box [$inst getBBox]
  set dx [expr {[fp::to_dbu $x] - [$box xMin]}]
  set dy [expr {[fp::to_dbu $y] - [$box yMin]}]
  $inst setLocation [expr {[fp::to_dbu $x] + $dx}] [expr {[fp::to_dbu $y] + $dy}]
  $inst setPlacementStatus FIRM
  puts [format "fp: %-40s %-4s at (%.3f, %.3f)" [$inst getName] $orient $x $y]
}

# BANK LOOKUP
set bank_insts [fp::insts_of_master $fp::bank_master]
if {[llength $bank_insts] != 8} {
  error "fp: expected 8 instances of $fp::bank_master, found [llength $bank_insts]"
}
set bank_table [dict create]
foreach inst $bank_insts {
  set name [$inst getName]
  if {![regexp {bank_?([ab])} $name -> set_name] || ![regexp {(\d+)} $name -> lane]} {
    error "fp: cannot tell set and lane of bank $name"
  }
  dict set bank_table $set_name$lane $inst
}
foreach key {a0 a1 a2 a3 b0 b1 b2 b3} {
  if {![dict exists $bank_table $key]} {
    error "fp: bank $key is missing"
  }
}

# BANK COLUMNS
set bank_master_obj [[ord::get_db] findMaster $fp::bank_master]
set bank_width [fp::um [$bank_master_obj getWidth]]
set bank_height [fp::um [$bank_master_obj getHeight]]
set site [fp::site_width]
lassign [fp::core] core_x0 core_y0 core_x1 core_y1
set bank_b_y [expr {$core_y0 + $bank_height + $fp::stack_gap}]
lassign [fp::region banks] banks_x0

# Pair p serves lanes 2p and 2p+1 of both sets. The left stack is mirrored so that its pins face the channel.
# The pairs stand back to back, so no row shorter than 14 um is left between them.
# Bank B stands four M4 tracks above bank A. Flush, the router broke the M4
# spacing at the seam of every stack.
set pair_width [expr {2 * $bank_width + $fp::channel_width}]
set x [fp::snap $banks_x0 $site $core_x0]
foreach pair {0 1} {
  set left_lane [expr {2 * $pair}]
  set right_lane [expr {2 * $pair + 1}]
  set right_x [fp::snap [expr {$x + $bank_width + $fp::channel_width}] $site $core_x0]
  fp::place_macro [dict get $bank_table a$left_lane] $x $core_y0 MY
  fp::place_macro [dict get $bank_table b$left_lane] $x $bank_b_y MY
  fp::place_macro [dict get $bank_table a$right_lane] $right_x $core_y0 R0
  fp::place_macro [dict get $bank_table b$right_lane] $right_x $bank_b_y R0
  set x [expr {$right_x + $bank_width}]
}

# HALF RAMS
# Each 256 x 128 RAM of release 1.4.1 is two 256 x 64 halves stacked where it
# stood, the high half on the low one, four M4 tracks apart as the bank
# stacks are (doc/floorplan.rst, Derivative grasse_prs_m64).
set half_master_name fakeram_256x64
set half_insts [fp::insts_of_master $half_master_name]
if {[llength $half_insts] != 4} {
  error "fp: expected 4 instances of $half_master_name, found [llength $half_insts]"
}
set halves [dict create]
foreach inst $half_insts {
  set name [$inst getName]
  if {[string match $fp::twiddle_pattern $name]} {
    set ram twiddle
  } elseif {[string match $fp::accumulator_pattern $name]} {
    set ram accumulator
  } else {
    error "fp: $name is neither a twiddle ($fp::twiddle_pattern) nor an accumulator ($fp::accumulator_pattern) half"
  }
  if {[string match *_low* $name]} {
    set half low
  } elseif {[string match *_high* $name]} {
    set half high
  } else {
    error "fp: cannot tell the half of $name"
  }
  if {[dict exists $halves $ram$half]} {
    error "fp: two $half halves of the $ram RAM"
  }
  dict set halves $ram$half $inst
}
set half_master_obj [[ord::get_db] findMaster $half_master_name]
set half_width [fp::um [$half_master_obj getWidth]]
set half_height [fp::um [$half_master_obj getHeight]]

lassign [fp::region datapath] - - datapath_x1
set twiddle_x [fp::snap $datapath_x1 $site $core_x0]
fp::place_macro [dict get $halves twiddlelow] $twiddle_x $core_y0 R0
fp::place_macro [dict get $halves twiddlehigh] $twiddle_x [expr {$core_y0 + $half_height + $fp::stack_gap}] R0

set accumulator_x [fp::snap_down [expr {$core_x1 - $half_width}] $site $core_x0]
# The pins must sit on the M4 tracks, so the high half's foot is snapped down
# until its pin centres, not its foot, land on the track grid. The half
# height and the seam are whole M4 pitches, so the low half's pins land too.
set m4_layer [[[ord::get_db] getTech] findLayer M4]
set m4_grid [[fp::block] findTrackGrid $m4_layer]
set m4_origin [fp::um [lindex [$m4_grid getGridY] 0]]
set m4_pitch [expr {[fp::um [lindex [$m4_grid getGridY] 1]] - $m4_origin}]
set pin_offset ""
foreach mterm [$half_master_obj getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {$pin_offset eq "" && [$shape getTechLayer] eq $m4_layer} {
        set pin_offset [fp::um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
}
if {$pin_offset eq ""} {
  error "fp: $half_master_name has no M4 pin"
}
set step [expr {$half_height + $fp::stack_gap}]
set turns [expr {$step / $m4_pitch}]
if {abs($turns - round($turns)) > 1e-6} {
  error [format "fp: half height and seam, %.3f um, are not whole M4 pitches of %.3f um" $step $m4_pitch]
}
set accumulator_high_y [fp::snap_down [expr {$core_y1 - $half_height}] $m4_pitch [expr {$m4_origin - $pin_offset}]]
fp::place_macro [dict get $halves accumulatorhigh] $accumulator_x $accumulator_high_y R0
fp::place_macro [dict get $halves accumulatorlow] $accumulator_x [expr {$accumulator_high_y - $step}] R0

# MARGINS
# Rows above a macro must be flush or at least 14 um deep, or the taps cannot reach them
set failures 0
foreach inst [fp::macros] {
  lassign [fp::inst_box $inst] mx0 my0 mx1 my1
  if {$mx0 < $core_x0 - 1e-6 || $mx1 > $core_x1 + 1e-6 || $my0 < $core_y0 - 1e-6 || $my1 > $core_y1 + 1e-6} {
    puts "fp: error [$inst getName] lies outside the core"
    incr failures
  }
  set above [expr {$core_y1 - $my1}]
  foreach other [fp::macros] {
    lassign [fp::inst_box $other] ox0 oy0 ox1 oy1
    if {$other ne $inst && $ox0 < $mx1 && $ox1 > $mx0 && $oy0 >= $my1 - 1e-6} {
      set above [expr {min($above, $oy0 - $my1)}]
    }
  }
  if {$above >= [fp::row_height] && $above < $fp::min_row_run} {
    puts [format "fp: error only %.2f um of rows above %s" $above [$inst getName]]
    incr failures
  }
}
if {$failures > 0} {
  error "fp: $failures macro margin errors"
}

source [file join [file dirname [info script]] .. floorplan track_budget.tcl]
