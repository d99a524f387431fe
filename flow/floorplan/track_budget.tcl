source [file join [file dirname [info script]] common.tcl]

# SOUTH BAND
lassign [fp::core] core_x0 core_y0 core_x1 core_y1
set band_low [expr {$core_y0 + $fp::band_low}]
set band_high [expr {$core_y0 + $fp::band_high}]
set band_height [expr {$band_high - $band_low}]

# Tracks that one layer offers across the band, less those under the straps of the grid
proc fp::band_tracks {layer height} {
  set pitch [fp::layer_pitch $layer]
  set tracks [expr {int(floor($height / $pitch))}]
  if {[catch {fp::strap $layer width} width]} {
    return [list $tracks 0]
  }
  set spacing [fp::strap $layer spacing]
  set strap_pitch [fp::strap $layer pitch]
  # Each pitch carries one VDD and one VSS strap
  set per_strap [expr {int(ceil(($width + $pitch) / $pitch))}]
  set straps [expr {2.0 * $height / $strap_pitch}]
  set blocked [expr {int(ceil($straps * $per_strap))}]
  return [list $tracks $blocked]
}

# Neighbour bus and the valid bit
set pass_bits 0
foreach bterm [[fp::block] getBTerms] {
  if {[string match pt_in_* [$bterm getName]]} {
    incr pass_bits
  }
}

# Bank pins whose nets leave the bank stacks inside the band run east into the datapath
set bank_bits 0
foreach inst [fp::insts_of_master $fp::bank_master] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set y [fp::um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y >= $band_low && $y <= $band_high} {
      incr bank_bits
    }
  }
}

lassign [fp::band_tracks M4 $band_height] m4_tracks m4_blocked
lassign [fp::band_tracks M6 $band_height] m6_tracks m6_blocked
set m4_free [expr {$m4_tracks - $m4_blocked}]
set m6_free [expr {$m6_tracks - $m6_blocked}]

# Over the banks and the twiddle RAM only M6 is open (their obstructions cover M1 to M4)
set over_macro_pct [expr {100.0 * $pass_bits / $m6_free}]
set datapath_demand [expr {$pass_bits + $bank_bits}]
set datapath_pct [expr {100.0 * $datapath_demand / ($m4_free + $m6_free)}]

set report [open [fp::report_file track_budget.rpt] w]
foreach channel [list stdout $report] {
  puts $channel [format "band y %.2f to %.2f um (%.2f um)" $band_low $band_high $band_height]
  puts $channel [format "%-6s %8s %8s %8s" layer tracks straps free]
  puts $channel [format "%-6s %8d %8d %8d" M4 $m4_tracks $m4_blocked $m4_free]
  puts $channel [format "%-6s %8d %8d %8d" M6 $m6_tracks $m6_blocked $m6_free]
  puts $channel [format "over macros: %d bits on M6, %.1f%% of its free tracks" $pass_bits $over_macro_pct]
  puts $channel [format "datapath: %d bits (%d neighbour bus, %d bank), %.1f%% of M4 and M6" \
    $datapath_demand $pass_bits $bank_bits $datapath_pct]
}
close $report

if {$pass_bits == 0} {
  error "fp: no pt_in_* ports found"
}
if {$over_macro_pct > $fp::band_limit_pct || $datapath_pct > $fp::band_limit_pct} {
  error "fp: south band over its track budget of $fp::band_limit_pct%"
}
