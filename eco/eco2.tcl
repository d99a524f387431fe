source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(ECO_SPARES)
set block [ord::get_db_block]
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

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

# START STATE
# Cells, places and masters, to show afterwards that no cell changed
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched {}

global_route -start_incremental

# NEW NETS
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# SPARES
# A spare must be free: its output open and every input on its cluster's tie.
# Inputs that the mapping leaves on the tie keep it. Spares and ties are
# dont_touch, which is lifted for the edit and set again after it.
foreach spare $eco_spares {
  lassign $spare name pins
  set inst [must_find Inst $name]
  if {![string match spare_* $name]} {
    error "ECO: $name is not a spare"
  }
  regexp {^(spare_[0-9]+)_} $name -> cluster
  set tie "${cluster}_lo"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$mterm getName]
    set now [net_of $inst $pin]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$now ne ""} {
        error "ECO: spare $name drives $now already"
      }
    } elseif {$now ne $tie} {
      error "ECO: spare $name/$pin is on $now, not on $tie"
    }
  }
  set tie_net [must_find Net $tie]
  $inst setDoNotTouch false
  $tie_net setDoNotTouch false
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    set now [net_of $inst $pin]
    if {$now eq $net_name} {
      continue
    }
    if {$now ne ""} {
      wires_off [must_find Net $now]
      $iterm disconnect
    }
    set net [must_find Net $net_name]
    $iterm connect $net
    wires_off $net
  }
  $inst setDoNotTouch true
  $tie_net setDoNotTouch true
  puts $report "spare_used $name [[$inst getMaster] getName] $pins"
}

# MOVED PINS
foreach move $eco_moves {
  lassign $move inst_name pin from to
  set iterm [[must_find Inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $from} {
    error "ECO: $inst_name/$pin is not on $from"
  }
  wires_off $old
  $iterm disconnect
  $iterm connect [must_find Net $to]
  wires_off [must_find Net $to]
  puts $report "pin_moved $inst_name/$pin $from $to"
}

# No cell may have changed, and no net may be left without a driver or a load
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    error "ECO: cell $name is new"
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "ECO: cell $name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  error "ECO: the number of cells changed"
}
foreach name [lsort -unique $touched] {
  set net [must_find Net $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "ECO: net $name is left with one pin"
  }
}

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
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antenna.rpt
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
