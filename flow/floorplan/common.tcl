namespace eval fp {
  # Plan outline that the region table is drawn on; regions scale with the real core
  variable plan_width 188.0
  variable plan_height 117.0

  # name  x0 y0 x1 y1 on the plan outline
  variable plan_regions {
    west    0   0  18  86
    banks  18   0  80  86
    datapath 82 0 128  88
    slave   0  88 128 117
    power 147  33 171 117
    east  147   0 188  31
  }

  # South band of the neighbour bus, from the core's south edge; fixed by the pin count, not by the area
  variable band_low 2.0
  variable band_high 31.0
  variable intake_low 35.0
  variable intake_high 80.0

  variable channel_width 12.0        ;# between facing bank stacks
  variable stack_gap 0.192           ;# between bank A and bank B, four M4 tracks
  variable min_row_run 14.0          ;# shorter rows beside a macro get no taps
  variable bank_master fakeram7_256x32
  variable wide_master fakeram_256x128
  variable twiddle_pattern {*tw*}
  variable accumulator_pattern {*acc*}
}

proc fp::block {} {
  return [ord::get_db_block]
}

proc fp::dbu {} {
  return [[fp::block] getDbUnitsPerMicron]
}

proc fp::um {value} {
  return [expr {double($value) / [fp::dbu]}]
}

proc fp::to_dbu {value} {
  return [expr {round($value * [fp::dbu])}]
}

# Core box in um: x0 y0 x1 y1
proc fp::core {} {
  set box [[fp::block] getCoreArea]
  return [list [fp::um [$box xMin]] [fp::um [$box yMin]] [fp::um [$box xMax]] [fp::um [$box yMax]]]
}

proc fp::die {} {
  set box [[fp::block] getDieArea]
  return [list [fp::um [$box xMin]] [fp::um [$box yMin]] [fp::um [$box xMax]] [fp::um [$box yMax]]]
}

# Region of the plan scaled onto the core, in absolute um
proc fp::region {name} {
  variable plan_regions
  variable plan_width
  variable plan_height
  lassign [fp::core] x0 y0 x1 y1
  set sx [expr {($x1 - $x0) / $plan_width}]
  set sy [expr {($y1 - $y0) / $plan_height}]
  foreach {key rx0 ry0 rx1 ry1} $plan_regions {
    if {$key eq $name} {
      return [list [expr {$x0 + $rx0 * $sx}] [expr {$y0 + $ry0 * $sy}] \
                   [expr {$x0 + $rx1 * $sx}] [expr {$y0 + $ry1 * $sy}]]
    }
  }
  error "fp: no region $name"
}

proc fp::site_width {} {
  set row [lindex [[fp::block] getRows] 0]
  return [fp::um [[$row getSite] getWidth]]
}

proc fp::row_height {} {
  set row [lindex [[fp::block] getRows] 0]
  return [fp::um [[$row getSite] getHeight]]
}

proc fp::snap {value pitch {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc fp::snap_down {value pitch {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

proc fp::insts_of_master {master_name} {
  set found {}
  foreach inst [[fp::block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command fp::compare_names $found]
}

proc fp::compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc fp::inst_box {inst} {
  set box [$inst getBBox]
  return [list [fp::um [$box xMin]] [fp::um [$box yMin]] [fp::um [$box xMax]] [fp::um [$box yMax]]]
}

proc fp::macros {} {
  set found {}
  foreach inst [[fp::block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Datapath box between the east bank stack and the twiddle RAM, in um
proc fp::datapath_box {} {
  lassign [fp::region datapath] x0 y0 x1 y1
  set bank_east $x0
  foreach inst [fp::insts_of_master $fp::bank_master] {
    set bank_east [expr {max($bank_east, [lindex [fp::inst_box $inst] 2])}]
  }
  set twiddle_west $x1
  foreach inst [fp::insts_of_master $fp::wide_master] {
    if {[string match $fp::twiddle_pattern [$inst getName]]} {
      set twiddle_west [lindex [fp::inst_box $inst] 0]
    }
  }
  return [list [expr {max($x0, $bank_east)}] $y0 $twiddle_west $y1]
}

proc fp::report_file {name} {
  if {[info exists ::env(REPORTS_DIR)] && [file isdirectory $::env(REPORTS_DIR)]} {
    return [file join $::env(REPORTS_DIR) $name]
  }
  return $name
}

namespace eval fp {
  # Power straps: layer width spacing pitch offset, shared by the grid and the track budget
  variable straps {
    M5 0.120 0.072  2.160 1.500
    M6 0.288 0.096  4.320 1.504
    M7 0.544 0.160 10.800 2.000
    M8 1.600 1.000  5.400 3.000
    M9 1.600 1.000  5.400 3.000
  }
  variable band_limit_pct 75.0       ;# most of a layer's free tracks that the band may take
}

proc fp::strap {layer field} {
  variable straps
  foreach {name width spacing pitch offset} $straps {
    if {$name eq $layer} {
      return [set $field]
    }
  }
  error "fp: no strap on $layer"
}

proc fp::layer_pitch {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  return [fp::um [$tech_layer getPitch]]
}
