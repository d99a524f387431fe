# The low-power layout's post-tree hook (flow/hooks/post_cts_lp.tcl) with one
# change for the derivative grasse_prs_m64: the SRAM taps' hold goal.
# SRAM CLOCK GATES
# Each SRAM's clock gate is hung on the leaf of the register tree nearest it.
# Only leaves that trace back through buffers alone to the gate's own clock
# source qualify, never a leaf behind another clock gate.
set block [ord::get_db_block]
set ::sram_gate_list {}

proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return "cell [$inst getName]"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "cell [$inst getName]"
    }
    set net [$input getNet]
  }
  return "deep [$net getName]"
}

proc tree_leaves {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match BUF* $master_name] || ![string match clkbuf* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set drives_flops 0
      foreach load [[$iterm getNet] getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
          set drives_flops 1
          break
        }
      }
      if {$drives_flops} {
        lappend leaves [list $inst [$iterm getNet]]
      }
    }
  }
  return $leaves
}

# Each SRAM clock gate is hung on the net that feeds the leaf buffer of the
# same clock source nearest to it.
set leaves [tree_leaves $block]
set sram_count 0
foreach entry $::sram_gates {
  lassign $entry gate old_net_name sram
  set old_net [$block findNet $old_net_name]
  set source [clock_source $old_net]
  set gate_clock [$gate findITerm CLK]
  lassign [$gate getLocation] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer net
    if {[clock_source $net] ne $source} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $gate_clock connect $old_net
    puts "Clock tree: [$gate getName] on [$old_net getName]"
    continue
  }
  set leaf_input [[[$best getFirstOutput] getInst] findITerm A]
  $gate_clock connect [$leaf_input getNet]
  lappend ::sram_gate_list [list $gate $sram]
  puts "Clock tree: [$gate getName] on [[$leaf_input getNet] getName], beside [$best getName]"
  incr sram_count
}

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Beside a leaf, an SRAM's clock pin came about 20 ps after the registers that
# write it, because its own buffer drives the large clock pin. With the SRAMs'
# 50 ps hold time, 572 of their 612 inputs then took hold cells (run r6d). Each
# SRAM is fed from higher up the tree, one level at a time, until the worst
# hold slack at its inputs, at the fast corner on the placement estimate,
# reaches the flow's hold margin, so that repair adds no hold cell there. A
# lead of 25 ps before the writers' mean arrival left 143 inputs short by up
# to 21 ps (release 1.4). The estimate reads 1 to 7 ps less slack there than
# the routed layout. Reads then launch earlier too, which helps the path
# through the crossbars. Writes have over 400 ps of setup slack to give.
proc clock_arrival {pin} {
  if {[catch {with_output_to_variable text {report_arrival -scene fast $pin}}]} {
    with_output_to_variable text {report_arrival $pin}
  }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "SRAM clock taps: no arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Worst hold slack over the SRAM's timed inputs, every corner
proc sram_input_hold {sram_inputs} {
  set worst 1e30
  foreach pin $sram_inputs {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One pass moves each SRAM's tap up until its inputs meet the goal
proc move_sram_taps {block sram_gate_list sram_hold_goal} {
  set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set moves 0
  for {set index 0} {$index < [llength $sram_gate_list]} {incr index} {
    lassign [lindex $sram_gate_list $index] gate sram
    set sram_clock_pin [get_pins "[$sram getName]/clk"]
    set sram_inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input && name != clk"]
    set writers {}
    foreach start [get_fanin -to $sram_inputs -startpoints_only -flat] {
      if {[string first "/" [get_full_name $start]] < 0} {
        continue
      }
      if {[string match SDFH* [get_property [get_cells -of_objects $start] ref_name]]} {
        lappend writers [clock_arrival $start]
      }
    }
    if {[llength $writers] == 0} {
      error "SRAM clock taps: no registers write [get_full_name $sram_clock_pin]"
    }
    set target [expr {[tcl::mathop::+ {*}$writers] / double([llength $writers])}]
    set before [clock_arrival $sram_clock_pin]
    set hold_before [sram_input_hold $sram_inputs]
    # The gate stays beside the SRAM. A buffer beside the tree buffer whose net
    # it joins drives the wire between them, so that no net of the tree gains
    # a long wire.
    set driver [$block findInst "sram_clock_driver_$index"]
    if {$driver eq "NULL"} {
      set driver ""
    }
    for {set level 0} {$level < 6 && [sram_input_hold $sram_inputs] < $sram_hold_goal} {incr level} {
      set input [expr {$driver eq "" ? [$gate findITerm CLK] : [$driver findITerm A]}]
      set parent ""
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set parent [[[$iterm getInst] findITerm A] getNet]
        }
      }
      if {$parent eq "" || $parent eq "NULL"} {
        break
      }
      if {$driver eq ""} {
        set driver [odb::dbInst_create $block $sram_buffer_master "sram_clock_driver_$index"]
        set wire [odb::dbNet_create $block "sram_clock_feed_$index"]
        $wire setSigType CLOCK
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $wire
        [$driver findITerm Y] connect $wire
        $driver setPlacementStatus PLACED
      } else {
        [$driver findITerm A] disconnect
      }
      [$driver findITerm A] connect $parent
      foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] feeder_x feeder_y
          $driver setLocation $feeder_x $feeder_y
        }
      }
      estimate_parasitics -placement
      incr moves
    }
    set after [clock_arrival $sram_clock_pin]
    puts [format "SRAM clock taps: %s %d levels up, from %.1f to %.1f ps, %d writers at %.1f ps, lead %.1f ps, input hold %.1f to %.1f ps" \
      [get_full_name $sram_clock_pin] $level $before $after [llength $writers] $target [expr {$target - $after}] \
      $hold_before [sram_input_hold $sram_inputs]]
  }
  return $moves
}

# Setup repair sizes cells and clock gates over the whole block, which moved
# the writers' clocks by up to 17 ps, so the taps are checked again after it
# and before hold repair.
# Taps stopped right at the margin left 118 SRAM inputs to hold repair in
# the derivative's trial (runs/m64.rst), though a session of the fast corner
# alone read every one of them at the margin or above after the tree: the
# taps are moved until the inputs have SRAM_TAP_HEADROOM ps more.
set sram_hold_goal [expr {$::env(HOLD_SLACK_MARGIN) + $::env(SRAM_TAP_HEADROOM)}]
set sram_moves [move_sram_taps $block $::sram_gate_list $sram_hold_goal]
puts "SRAM clock taps: $sram_moves moves up the tree"
repair_timing_helper -setup
estimate_parasitics -placement
set sram_moves [move_sram_taps $block $::sram_gate_list $sram_hold_goal]
puts "SRAM clock taps: $sram_moves moves up the tree after setup repair"
repair_timing_helper -hold
detailed_placement
check_placement -verbose
