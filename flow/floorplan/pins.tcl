source [file join [file dirname [info script]] common.tcl]

# Bus ports in bit order, lowest bit first
proc fp::ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[fp::block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -command fp::compare_bits $group]
  }
  return $names
}

proc fp::compare_bits {a b} {
  set base_a $a
  set base_b $b
  set bit_a -1
  set bit_b -1
  regexp {^(.*)\[(\d+)\]$} $a -> base_a bit_a
  regexp {^(.*)\[(\d+)\]$} $b -> base_b bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {$bit_a - $bit_b}]
}

# Track origin of a layer along its crossing direction
proc fp::track_grid {layer} {
  set grid [[fp::block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set origin [lindex [$grid getGridY] 0]
    set next [lindex [$grid getGridY] 1]
  } else {
    set origin [lindex [$grid getGridX] 0]
    set next [lindex [$grid getGridX] 1]
  }
  return [list [fp::um $origin] [fp::um [expr {$next - $origin}]]]
}

# Spread the ports over [low, high] on one edge, on whole tracks
proc fp::place_edge {names edge layer low high} {
  if {[llength $names] == 0} {
    error "fp: no ports for the $edge edge on $layer"
  }
  lassign [fp::die] die_x0 die_y0 die_x1 die_y1
  lassign [fp::track_grid $layer] origin pitch
  set width [fp::um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set length [expr {8 * $width}]
  set step [expr {max(1, int(floor(($high - $low) / [llength $names] / $pitch)))}]
  if {[llength $names] * $step * $pitch > $high - $low + 1e-6} {
    error "fp: [llength $names] ports do not fit on $layer between $low and $high um"
  }
  set position [expr {$origin + ceil(($low - $origin) / $pitch) * $pitch}]
  foreach name $names {
    switch $edge {
      west  { set location [list [expr {$die_x0 + $length / 2}] $position]; set size [list $length $width] }
      east  { set location [list [expr {$die_x1 - $length / 2}] $position]; set size [list $length $width] }
      north { set location [list $position [expr {$die_y1 - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step * $pitch}]
  }
  return [format "%-5s %-3s %4d ports, %.3f um apart, %.2f to %.2f um" \
    $edge $layer [llength $names] [expr {$step * $pitch}] $low [expr {$position - $step * $pitch}]]
}

lassign [fp::core] core_x0 core_y0 core_x1 core_y1
set band_low [expr {$core_y0 + $fp::band_low}]
set band_high [expr {$core_y0 + $fp::band_high}]
set summary {}

# WEST
lappend summary [fp::place_edge [fp::ports {pt_in_data* pt_in_valid}] west M4 $band_low $band_high]
lappend summary [fp::place_edge [fp::ports {re_valid re_ready re_tag* re_data*}] west M4 \
  [expr {$core_y0 + $fp::intake_low}] [expr {$core_y0 + $fp::intake_high}]]

# EAST
lappend summary [fp::place_edge [fp::ports {pt_out_data* pt_out_valid}] east M4 $band_low $band_high]
lappend summary [fp::place_edge [fp::ports {res_valid res_ready res_data*}] east M6 $band_low $band_high]

# NORTH
# The clock sits alone near the middle of the datapath; everything else spreads over the slave region
lassign [fp::region slave] slave_x0 - slave_x1
set clock_x [expr {$core_x0 + 94.0 / $fp::plan_width * ($core_x1 - $core_x0)}]
lappend summary [fp::place_edge [list clk] north M5 $clock_x [expr {$clock_x + 1.0}]]
set north [fp::ports {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* irq}]
set test [fp::ports {scan_in* scan_out* scan_en test_mode rst_n s_axi_aresetn aclken}]
lappend summary [fp::place_edge $north north M5 [expr {$slave_x0 + 4.0}] [expr {$clock_x - 4.0}]]
lappend summary [fp::place_edge $test north M5 [expr {$clock_x + 4.0}] [expr {$slave_x1 - 4.0}]]

# COVERAGE
set unplaced {}
foreach bterm [[fp::block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {PLACED FIRM FIXED COVER}} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
set report [open [fp::report_file pins.rpt] w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report
if {[llength $unplaced] > 0} {
  error "fp: ports without a place: [lrange $unplaced 0 9]"
}
