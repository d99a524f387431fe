# SCAN STITCH
# The scan flops are cut by x into one strip for each chain, of equal length.
# Each strip is walked south over every other flop by height and back north
# over the rest, so that head and tail are its two northernmost flops, near
# the scan pins on the north edge.
# SDFH has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count scan flops for $chain_count chains"
}

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

# Ports sorted by x, so that strip i meets the i-th pin pair from the west
set in_ports {}
set out_ports {}
for {set i 0} {$i < $chain_count} {incr i} {
  set in_bterm [scan_port $block "scan_in\[$i\]"]
  set out_bterm [scan_port $block "scan_out\[$i\]"]
  lappend in_ports [list $in_bterm [[[lindex [$in_bterm getBPins] 0] getBBox] xMin]]
  lappend out_ports [list $out_bterm [[[lindex [$out_bterm getBPins] 0] getBBox] xMin]]
}
set in_ports [lsort -integer -index 1 $in_ports]
set out_ports [lsort -integer -index 1 $out_ports]

set by_x [lsort -integer -index 1 $flops]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lengths {}

set strips {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $flop_count) / $chain_count}]
  set last [expr {(($chain + 1) * $flop_count) / $chain_count - 1}]
  lappend strips [lrange $by_x $first $last]
}

# A strip with no flops in the northern sixth of the core (beside a macro in
# a corner) trades its two flops nearest the next strip for that strip's two
# nearest northern ones, so that its ends still lie near the pins.
set core [$block getCoreArea]
set north_limit [expr {[$core yMax] - ([$core yMax] - [$core yMin]) / 6}]
proc northern {strip limit} {
  set found {}
  foreach flop $strip {
    if {[lindex $flop 2] >= $limit} {
      lappend found $flop
    }
  }
  return $found
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lindex $strips $chain]
  if {[llength [northern $strip $north_limit]] >= 2} {
    continue
  }
  # The nearest strip, west first, that can spare two northern flops
  set other -1
  for {set distance 1} {$distance < $chain_count && $other < 0} {incr distance} {
    foreach candidate [list [expr {$chain - $distance}] [expr {$chain + $distance}]] {
      if {$other < 0 && $candidate >= 0 && $candidate < $chain_count
          && [llength [northern [lindex $strips $candidate] $north_limit]] >= 4} {
        set other $candidate
      }
    }
  }
  if {$other < 0} {
    error "scan stitch: no northern flops to spare for strip $chain"
  }
  set donor [lindex $strips $other]
  set offered [lsort -integer -index 1 [northern $donor $north_limit]]
  set offered [expr {$other < $chain ? [lrange $offered end-1 end] : [lrange $offered 0 1]}]
  set by_position [lsort -integer -index 1 $strip]
  set returned [expr {$other < $chain ? [lrange $by_position 0 1] : [lrange $by_position end-1 end]}]
  foreach flop $offered {
    set donor [lsearch -all -inline -not -exact $donor $flop]
  }
  foreach flop $returned {
    set strip [lsearch -all -inline -not -exact $strip $flop]
  }
  lset strips $other [concat $donor $returned]
  lset strips $chain [concat $strip $offered]
}

# CLOCK DOMAINS ALONG A CHAIN
# A scan link between two flops of different clock-gate branches crosses the
# skew between those branches and shares little of the tree, so it needs hold
# buffers at FF (run r5: 35% of such links against 5% within a branch). Each
# strip is therefore walked branch by branch: the flops behind one clock gate
# are neighbours in the chain. Flops on the free clock are grouped in bands of
# the strip's height, as the tree's leaves group them by place.
set band_dbu [expr {10 * [$block getDbUnitsPerMicron]}]
proc clock_branch {inst band_dbu} {
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        return "gate [[$iterm getInst] getName]"
      }
    }
  }
  lassign [$inst getLocation] x y
  return "band [expr {$y / $band_dbu}]"
}

set branch_links 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lindex $strips $chain]
  # Branches in the strip, ordered north to south by their mean height
  set members [dict create]
  foreach flop $strip {
    dict lappend members [clock_branch [lindex $flop 0] $band_dbu] $flop
  }
  set branches {}
  dict for {branch flops_in} $members {
    set sum 0
    foreach flop $flops_in {
      incr sum [lindex $flop 2]
    }
    lappend branches [list $branch [expr {double($sum) / [llength $flops_in]}]]
  }
  set branches [lsort -real -decreasing -index 1 $branches]
  # South over every other branch, each north to south, and back north over
  # the rest, so that head and tail stay the northern ends of the strip.
  set down {}
  set up {}
  set rank 0
  foreach entry $branches {
    set flops_in [dict get $members [lindex $entry 0]]
    if {$rank % 2 == 0} {
      set down [concat $down [lsort -integer -decreasing -index 2 $flops_in]]
    } else {
      set up [concat [lsort -integer -increasing -index 2 $flops_in] $up]
    }
    incr rank
  }
  set order [concat $down $up]
  # With SCAN_TAIL_NORTHMOST set, the northernmost flop after the head ends
  # the chain, where the last branch's northern end can lie beside a macro.
  if {[info exists ::env(SCAN_TAIL_NORTHMOST)] && [llength $order] > 2} {
    set rest [lrange $order 1 end]
    set tail [lindex [lsort -integer -decreasing -index 2 $rest] 0]
    set index [lsearch -exact $rest $tail]
    set order [concat [list [lindex $order 0]] [lreplace $rest $index $index] [list $tail]]
  }
  incr branch_links [expr {[llength $branches] - 1}]
  lappend lengths [llength $order]

  # Head: scan_in drives the first flop's SI
  set in_bterm [lindex $in_ports $chain 0]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$in_bterm getName]]
    $in_bterm connect $in_net
  }
  set previous_net $in_net

  # The slice registers are dont-touch: lifted for the scan pins alone
  foreach flop $order {
    set inst [lindex $flop 0]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set qn_net [[$inst findITerm QN] getNet]
    if {$qn_net eq "NULL"} {
      set qn_net [odb::dbNet_create $block "scan_qn_[$inst getName]"]
      [$inst findITerm QN] connect $qn_net
    }
    $inst setDoNotTouch $fixed
    set previous_net $qn_net
  }

  # Tail: a buffer from the last QN to scan_out, in place of the constant driver
  set out_bterm [lindex $out_ports $chain 0]
  set out_net [$out_bterm getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set spare 1
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set spare 0
        }
      }
      if {$spare} {
        odb::dbInst_destroy $driver
      }
    }
  }
  if {[$previous_net isDoNotTouch]} {
    error "scan stitch: the tail net [$previous_net getName] is dont-touch"
  }
  set tail_buffer [odb::dbInst_create $block $buffer_master "scan_tail_buffer_$chain"]
  lassign [[lindex $order end 0] getLocation] tail_x tail_y
  $tail_buffer setLocation $tail_x $tail_y
  $tail_buffer setPlacementStatus PLACED
  [$tail_buffer findITerm A] connect $previous_net
  [$tail_buffer findITerm Y] connect $out_net
}

# Remove constant drivers and ties that fed the old scan outputs
foreach pass {buffers ties} {
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match TIE* $master_name] && ![string match BUF* $master_name]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
}

# SCAN ENABLE OF THE SLICES
# Repair cannot move dont-touch loads onto new buffers, so the SE pins of the
# slice registers stayed on a few nets of up to 544 pins, with 0.9 ns of slew.
# Each run of 16 neighbours in a column gets its own buffer here, and the
# placement repair builds the tree above those buffers.
set group_size 16
set scan_enable_net [[$block findBTerm scan_en] getNet]
set enable_master [$db findMaster BUFx4_ASAP7_75t_L]
set slice_flops {}
foreach flop $flops {
  if {[[lindex $flop 0] isDoNotTouch]} {
    lappend slice_flops $flop
  }
}
set columns [dict create]
foreach flop [lsort -integer -index 1 $slice_flops] {
  dict lappend columns [lindex $flop 1] $flop
}
set enable_groups 0
dict for {x members} $columns {
  set members [lsort -integer -index 2 $members]
  for {set first 0} {$first < [llength $members]} {incr first $group_size} {
    set group [lrange $members $first [expr {$first + $group_size - 1}]]
    set buffer [odb::dbInst_create $block $enable_master "scan_en_slice_buffer_$enable_groups"]
    set net [odb::dbNet_create $block "scan_en_slice_$enable_groups"]
    set middle [lindex $group [expr {[llength $group] / 2}]]
    $buffer setLocation [lindex $middle 1] [lindex $middle 2]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $scan_enable_net
    [$buffer findITerm Y] connect $net
    foreach flop $group {
      set inst [lindex $flop 0]
      $inst setDoNotTouch 0
      set enable [$inst findITerm SE]
      $enable disconnect
      $enable connect $net
      $inst setDoNotTouch 1
    }
    incr enable_groups
  }
}

global_connect
puts "Scan stitch: $flop_count flops in $chain_count chains of [lsort -integer -unique $lengths] flops, $branch_links links between clock branches"
puts "Scan enable: [llength $slice_flops] slice registers behind $enable_groups buffers"
