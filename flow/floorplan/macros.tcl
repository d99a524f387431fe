source [file join [file dirname [info script]] common.tcl]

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

# WIDE RAMS
set wide_insts [fp::insts_of_master $fp::wide_master]
set twiddle {}
set accumulator {}
foreach inst $wide_insts {
  if {[string match $fp::twiddle_pattern [$inst getName]]} {
    set twiddle $inst
  } elseif {[string match $fp::accumulator_pattern [$inst getName]]} {
    set accumulator $inst
  }
}
if {$twiddle eq "" || $accumulator eq ""} {
  error "fp: twiddle ($fp::twiddle_pattern) or accumulator ($fp::accumulator_pattern) RAM not found"
}
set wide_master_obj [[ord::get_db] findMaster $fp::wide_master]
set wide_width [fp::um [$wide_master_obj getWidth]]
set wide_height [fp::um [$wide_master_obj getHeight]]

lassign [fp::region datapath] - - datapath_x1
fp::place_macro $twiddle [fp::snap $datapath_x1 $site $core_x0] $core_y0 R0

set accumulator_x [fp::snap_down [expr {$core_x1 - $wide_width}] $site $core_x0]
# Its pins must sit on the M4 tracks, so the foot is snapped down until the
# pin centres, not the foot, land on the track grid. The sliver left above it
# is thinner than a row, so no cell lands there.
set m4_layer [[[ord::get_db] getTech] findLayer M4]
set m4_grid [[fp::block] findTrackGrid $m4_layer]
set m4_origin [fp::um [lindex [$m4_grid getGridY] 0]]
set m4_pitch [expr {[fp::um [lindex [$m4_grid getGridY] 1]] - $m4_origin}]
set pin_offset ""
foreach mterm [$wide_master_obj getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {$pin_offset eq "" && [$shape getTechLayer] eq $m4_layer} {
        set pin_offset [fp::um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      }
    }
  }
}
if {$pin_offset eq ""} {
  error "fp: $fp::wide_master has no M4 pin"
}
set accumulator_y [fp::snap_down [expr {$core_y1 - $wide_height}] $m4_pitch [expr {$m4_origin - $pin_offset}]]
fp::place_macro $accumulator $accumulator_x $accumulator_y R0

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

source [file join [file dirname [info script]] track_budget.tcl]
