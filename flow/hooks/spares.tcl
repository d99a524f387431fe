# SPARE CELLS
# Spares for later metal-only ECOs, made after global placement so that they
# sit among the logic that they may serve. The core is cut into a grid of
# bins; the bins with the most placed cells each get one cluster at the
# centroid of those cells, so that the clusters follow the datapath and
# control logic and none stands in an empty channel. A cluster holds common
# gates with their inputs on one tie-low cell, and one flop. Gates and ties
# are dont_touch, so that repair neither removes nor sizes them; the flop is
# left free, with its clock on the core clock, so that the tree builder takes
# it as a sink (a dont_touch flop stops it). Detailed placement then makes
# every cell legal. The list goes to spares.txt in the reports folder.
source [file join [file dirname [info script]] .. floorplan common.tcl]

namespace eval spares {
  variable columns 9
  variable rows 5
  variable clusters 36
  # master, count: 15 cells a cluster and one tie
  variable cells {
    INVx2_ASAP7_75t_L    2
    BUFx4_ASAP7_75t_L    1
    NAND2x1_ASAP7_75t_L  2
    NOR2x1_ASAP7_75t_L   2
    AND2x2_ASAP7_75t_L   1
    OR2x2_ASAP7_75t_L    1
    AOI21x1_ASAP7_75t_L  1
    OAI21x1_ASAP7_75t_L  1
    NAND3x1_ASAP7_75t_L  1
    XOR2x1_ASAP7_75t_L   1
    DFFHQNx1_ASAP7_75t_L 1
  }
  variable tie_master TIELOx1_ASAP7_75t_L
}

proc spares::unit_of {name} {
  if {[string match u_ifft.u_datapath* $name]} {
    return datapath
  }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return other
}

proc spares::make {} {
  variable columns
  variable rows
  variable clusters
  variable cells
  variable tie_master
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign [fp::core] x0 y0 x1 y1
  set bin_w [expr {($x1 - $x0) / $columns}]
  set bin_h [expr {($y1 - $y0) / $rows}]

  # Placed standard cells by bin: count, centroid and the unit of most registers
  set bins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [fp::inst_box $inst] ix0 iy0 ix1 iy1
    set cx [expr {($ix0 + $ix1) / 2.0}]
    set cy [expr {($iy0 + $iy1) / 2.0}]
    set col [expr {min($columns - 1, max(0, int(($cx - $x0) / $bin_w)))}]
    set row [expr {min($rows - 1, max(0, int(($cy - $y0) / $bin_h)))}]
    set key "$col,$row"
    if {![dict exists $bins $key]} {
      dict set bins $key [dict create count 0 sx 0.0 sy 0.0 units [dict create]]
    }
    dict with bins $key {
      incr count
      set sx [expr {$sx + $cx}]
      set sy [expr {$sy + $cy}]
    }
    if {[$master isSequential]} {
      set units [dict get $bins $key units]
      dict incr units [spares::unit_of [$inst getName]]
      dict set bins $key units $units
    }
  }

  set ranked {}
  dict for {key bin} $bins {
    lappend ranked [list $key [dict get $bin count]]
  }
  set ranked [lrange [lsort -integer -decreasing -index 1 $ranked] 0 [expr {$clusters - 1}]]
  if {[llength $ranked] < $clusters} {
    error "spares: [llength $ranked] bins with cells for $clusters clusters"
  }

  # UNIT CLUSTERS
  # A unit named in ::spares_unit_clusters gets a cluster at the centroid of
  # its own registers, in place of the last ranked bin, when no ranked bin
  # holds most of them.
  set unit_centres [dict create]
  if {[info exists ::spares_unit_clusters]} {
    foreach wanted $::spares_unit_clusters {
      set sx 0.0
      set sy 0.0
      set n 0
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [spares::unit_of [$inst getName]] ne $wanted} {
          continue
        }
        lassign [fp::inst_box $inst] ix0 iy0 ix1 iy1
        set sx [expr {$sx + ($ix0 + $ix1) / 2.0}]
        set sy [expr {$sy + ($iy0 + $iy1) / 2.0}]
        incr n
      }
      if {$n == 0} {
        error "spares: no registers of $wanted"
      }
      set cx [expr {$sx / $n}]
      set cy [expr {$sy / $n}]
      set col [expr {min($columns - 1, max(0, int(($cx - $x0) / $bin_w)))}]
      set row [expr {min($rows - 1, max(0, int(($cy - $y0) / $bin_h)))}]
      set key "$col,$row"
      if {[lsearch -index 0 $ranked $key] < 0} {
        set ranked [lreplace $ranked end end [list $key 0]]
      }
      dict set unit_centres $key [list $cx $cy $wanted]
    }
  }

  set tie [$db findMaster $tie_master]
  if {$tie eq "NULL"} {
    error "spares: no master $tie_master"
  }
  set clock_net [[$block findBTerm clk] getNet]
  set site [fp::site_width]
  set row_h [fp::row_height]
  set report [open [fp::report_file spares.txt] w]
  puts $report "# cluster x_um y_um unit(most registers in its bin) cells"
  set made 0
  set index 0
  foreach entry [lsort -index 0 $ranked] {
    set key [lindex $entry 0]
    set bin [dict get $bins $key]
    set cx [expr {[dict get $bin sx] / [dict get $bin count]}]
    set cy [expr {[dict get $bin sy] / [dict get $bin count]}]
    set unit other
    set best 0
    dict for {name count} [dict get $bin units] {
      if {$count > $best} {
        set best $count
        set unit $name
      }
    }
    if {[dict exists $unit_centres $key]} {
      lassign [dict get $unit_centres $key] cx cy unit
    }
    set prefix [format "spare_%02d" $index]
    set tie_inst [odb::dbInst_create $block $tie ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    [$tie_inst findITerm L] connect $tie_net
    set placed [list $tie_inst]
    foreach {master_name count} $cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      for {set k 0} {$k < $count} {incr k} {
        set kind [string tolower [regsub {x[0-9p]+_ASAP7_75t_L$} $master_name {}]]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$k]
        foreach mterm [$master getMTerms] {
          set sig [$mterm getSigType]
          if {$sig eq "POWER" || $sig eq "GROUND" || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          set iterm [$inst findITerm [$mterm getName]]
          if {$sig eq "CLOCK" || [$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
        if {![$master isSequential]} {
          $inst setDoNotTouch 1
        }
        lappend placed $inst
      }
    }
    $tie_inst setDoNotTouch 1
    $tie_net setDoNotTouch 1
    # Two rows of cells about the centroid; detailed placement makes them legal
    set half [expr {([llength $placed] + 1) / 2}]
    set n 0
    set width_sum 0.0
    foreach inst $placed {
      set r [expr {$n / $half}]
      if {$n % $half == 0} {
        set x [expr {$cx - 4.0}]
      }
      set y [expr {$cy + ($r - 0.5) * $row_h}]
      $inst setLocation [fp::to_dbu [fp::snap $x $site $x0]] [fp::to_dbu [fp::snap $y $row_h $y0]]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [fp::um [[$inst getMaster] getWidth]]}]
      incr n
    }
    puts $report [format "%s %7.2f %7.2f %-18s %d" $prefix $cx $cy $unit [llength $placed]]
    incr made [llength $placed]
    incr index
  }
  close $report
  global_connect
  puts "spares: $index clusters, $made cells ([fp::report_file spares.txt])"
}

spares::make
