source [file join [file dirname [info script]] common.tcl]

namespace eval fp {
  variable slice_net_weight 4
  variable weight_fanout_limit 16        ;# enables and resets stay at weight 1
  variable datapath_fill_limit 0.60      ;# share of the box's free area that the group may take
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

# REGION GUIDANCE
# Flat synthesis names only the registers, so the datapath group is the logic cone behind the datapath
# columns, traced back to the first register or macro. It becomes an inclusive region; others may still use it.
set datapath_columns {}
foreach {column pattern place share per_row} $fp::columns {
  if {$place eq "datapath"} {
    lappend datapath_columns $column
  }
}
set frontier {}
foreach name [dict keys $slice_names] {
  if {[lsearch -exact $datapath_columns [dict get $slice_names $name]] < 0} {
    continue
  }
  foreach iterm [[[fp::block] findInst $name] getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
set seen [dict create]
set members {}
set member_area 0.0
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lreplace $frontier end end]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[dict exists $seen [$inst getName]] || [$master isBlock] || [$master isSequential] || [$inst isFixed]} {
    continue
  }
  dict set seen [$inst getName] 1
  lappend members $inst
  set member_area [expr {$member_area + [fp::um [$master getWidth]] * [fp::um [$master getHeight]]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}
lassign [fp::datapath_box] x0 y0 x1 y1
set fixed_area 0.0
foreach inst [[fp::block] getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lassign [fp::inst_box $inst] ix0 iy0 ix1 iy1
    if {$ix0 >= $x0 && $ix1 <= $x1 && $iy0 >= $y0 && $iy1 <= $y1} {
      set fixed_area [expr {$fixed_area + ($ix1 - $ix0) * ($iy1 - $iy0)}]
    }
  }
}
set free_area [expr {($x1 - $x0) * ($y1 - $y0) - $fixed_area}]
set fill [expr {$member_area / $free_area}]
puts [format "fp: datapath group %d cells, %.0f um2 in %.0f um2 free (%.0f%%)" \
  [llength $members] $member_area $free_area [expr {100 * $fill}]]
if {[llength $members] == 0} {
  puts "fp: warning no datapath cells found; no region made"
} elseif {$fill > $fp::datapath_fill_limit} {
  puts "fp: warning datapath group fills over [expr {int(100 * $fp::datapath_fill_limit)}]% of its box; no region made"
} else {
  set region [odb::dbRegion_create [fp::block] datapath]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [fp::to_dbu $x0] [fp::to_dbu $y0] [fp::to_dbu $x1] [fp::to_dbu $y1]
  set group [odb::dbGroup_create $region datapath]
  foreach inst $members {
    $group addInst $inst
  }
}
