source [file join [file dirname [info script]] common.tcl]

namespace eval fp {
  variable slice_net_weight 4
  variable weight_fanout_limit 16        ;# enables and resets stay at weight 1
}

# NET WEIGHTS
set slice_names [dict create]
foreach {column pattern place share per_row} $fp::columns {
  foreach inst [[fp::block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
      dict set slice_names [$inst getName] $column
    }
  }
}
set weighted 0
foreach name [dict keys $slice_names] {
  set inst [[fp::block] findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} {
      continue
    }
    if {[llength [$net getITerms]] > $fp::weight_fanout_limit} {
      continue
    }
    if {[$net getWeight] < $fp::slice_net_weight} {
      $net setWeight $fp::slice_net_weight
      incr weighted
    }
  }
}
puts "fp: $weighted nets into and out of the slices weighted $fp::slice_net_weight"

# No region is drawn over the datapath. An inclusive region for the logic cone
# behind the datapath columns (13,853 cells, 46% of the free area between the
# banks and the twiddle RAM) left global routing 9,814 tracks over capacity
# there. Placed freely, the cone spreads north and routes with slack to spare.
