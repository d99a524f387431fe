source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(ECO_EDITS)
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

proc must_find {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "ECO: no $kind $name in the start database"
  }
  return $object
}

proc wires_off {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend ::touched [$net getName]
}

# START STATE
# Every placed cell is locked while the new ones are legalised, and set back after.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set touched {}

global_route -start_incremental

# REMOVED CELLS
foreach name $eco_removed {
  set inst [must_find Inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      wires_off $net
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        puts $report "net_removed [$net getName]"
        odb::dbNet_destroy $net
      }
    }
  }
  puts $report "cell_removed $name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# NEW NETS AND CELLS
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create $block $name
}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net_name} $pins {
    set net [must_find Net $net_name]
    [$inst findITerm $pin] connect $net
    wires_off $net
  }
  lappend new_cells $inst
  puts $report "cell_added $name $master_name"
}

# MOVED PINS
foreach move $eco_moves {
  lassign $move inst_name pin from to
  set iterm [[must_find Inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne [[must_find Net $from] getName]} {
    error "ECO: $inst_name/$pin is not on $from"
  }
  wires_off $old
  $iterm disconnect
  $iterm connect [must_find Net $to]
  wires_off [must_find Net $to]
  puts $report "pin_moved $inst_name/$pin $from $to"
}
foreach move $eco_moves {
  set old [$block findNet [lindex $move 2]]
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    puts $report "net_removed [$old getName]"
    odb::dbNet_destroy $old
  }
}
global_connect

# PLACEMENT
# Each new cell goes into the nearest run of filler cells wide enough for it,
# beside the cells that drive its inputs. The fillers there are removed and the
# rest of the gap is filled again at the end.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc fan_in_point {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst} {
        continue
      }
      if {[$owner getPlacementStatus] eq "NONE" && [lsearch -exact $placed $owner] < 0} {
        continue
      }
      lassign [cell_centre $owner] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "ECO: [$inst getName] has no placed neighbour"
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Fillers by row, each run of touching fillers as one gap
set fillers_by_row [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    set box [$inst getBBox]
    dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

proc best_gap {x y width} {
  set best {}
  set best_cost 1e18
  dict for {row_y fillers} $::fillers_by_row {
    set row_cost [expr {abs($row_y - $y)}]
    if {$row_cost > $best_cost} {
      continue
    }
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      lassign $filler x0 x1 inst
      if {[llength $run] && [lindex $run end 1] != $x0} {
        set run {}
      }
      lappend run $filler
      # the run that ends here, trimmed from its start to the width needed
      while {[llength $run] > 1 && [lindex $run end 1] - [lindex $run 1 0] >= $width} {
        set run [lrange $run 1 end]
      }
      set start [lindex $run 0 0]
      if {$x1 - $start >= $width} {
        set cost [expr {$row_cost + abs(($start + $x1) / 2 - $x)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row_y $run]
        }
      }
    }
  }
  return $best
}

set placed {}
foreach inst $new_cells {
  lassign [fan_in_point $inst $placed] x y
  set width [[$inst getMaster] getWidth]
  set gap [best_gap $x $y $width]
  if {$gap eq ""} {
    error "ECO: no gap for [$inst getName]"
  }
  lassign $gap row_y run
  set first [lindex $run 0 2]
  set orient [$first getOrient]
  set start_x [lindex $run 0 0]
  foreach filler $run {
    set filler_inst [lindex $filler 2]
    puts $report "filler_removed [$filler_inst getName] [[$filler_inst getMaster] getName]"
    set remaining {}
    foreach other [dict get $fillers_by_row $row_y] {
      if {[lindex $other 2] ne $filler_inst} {
        lappend remaining $other
      }
    }
    dict set fillers_by_row $row_y $remaining
    odb::dbInst_destroy $filler_inst
  }
  $inst setOrient $orient
  $inst setLocation $start_x $row_y
  $inst setPlacementStatus PLACED
  lappend placed $inst
  puts $report "placed [$inst getName] $start_x $row_y $orient, fan-in centre $x $y"
}

foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && [dict get $start_status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires; the router keeps the rest.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -end_incremental
set touched [lsort -unique $touched]
puts $report "nets_rerouted [llength $touched] [join $touched { }]"

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}

# FILL
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
foreach inst [$block getInsts] {
  if {[string match ECO1_FILLER_* [$inst getName]]} {
    puts $report "filler_added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
