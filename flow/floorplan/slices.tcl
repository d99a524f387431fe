source [file join [file dirname [info script]] common.tcl]

namespace eval fp {
  # name  instance pattern  place  x as a share of the datapath  flops a row (0: spread over 128 rows)
  variable columns {
    write_data {*bank_write_data_q*}           datapath 0.02 0
    capture    {*capture_[ab]_q*}              datapath 0.10 0
    operand    {*u_datapath*operand_q*}        datapath 0.18 0
    product    {*u_cmul*product_*_q*}          datapath 0.56 0
    sum        {*u_cmul*sum_*_q*}              datapath 0.68 0
    level1     {*u_radix4*level1_*_q*}         datapath 0.76 0
    level2     {*u_radix4*level2_*_q*}         datapath 0.84 0
    scaled     {*u_radix4*scaled_q*}           datapath 0.92 0
    stage1     {*u_passthrough*stage1_*_q*}    west     0.00 3
    stage2     {*u_passthrough*stage2_*_q*}    east     0.00 3
  }
  variable datapath_rows 128
}

proc fp::bit_of {name} {
  if {[regexp {\[(\d+)\][^\[]*$} $name -> bit]} {
    return $bit
  }
  return 0
}

proc fp::compare_slice {a b} {
  set difference [expr {[fp::bit_of [$a getName]] - [fp::bit_of [$b getName]]}]
  if {$difference != 0} {
    return $difference
  }
  return [string compare [$a getName] [$b getName]]
}

# ROWS
# Row segments by y, with what already stands on them (taps, end caps, earlier columns)
set row_segments [dict create]
foreach row [[fp::block] getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_segments]]
set taken [dict create]
foreach inst [[fp::block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED FIRM FIXED COVER LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc fp::segment_at {row_segments y x} {
  foreach segment [dict get $row_segments $y] {
    lassign $segment x0 x1 orient
    if {$x >= $x0 && $x < $x1} {
      return $segment
    }
  }
  return {}
}

# First free site at or after x for a cell of width w, or -1 past the segment's end
proc fp::free_x {taken_name y x w x1} {
  upvar $taken_name taken
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span t0 t1
        if {$x < $t1 && $x + $w > $t0} {
          set x $t1
          set moved 1
        }
      }
    }
  }
  if {$x + $w > $x1} {
    return -1
  }
  return $x
}

# COLUMNS
lassign [fp::core] core_x0 core_y0 core_x1 core_y1
set site [fp::to_dbu [fp::site_width]]
set row_height [fp::row_height]
lassign [fp::datapath_box] datapath_x0 datapath_y0 datapath_x1 datapath_y1
set bank_height [fp::um [[[ord::get_db] findMaster $fp::bank_master] getHeight]]
set band_low [expr {$core_y0 + $fp::band_low}]
set band_high [expr {$core_y0 + $fp::band_high}]

set placed_total 0
set errors {}
set lines [list [format "%-10s %-30s %6s %5s %5s %9s %16s" column pattern flops a_row rows available x_um]]
set record {}
foreach {column pattern place share per_row} $fp::columns {
  set flops {}
  foreach inst [[fp::block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} {
      lappend flops $inst
    }
  }
  set count [llength $flops]
  if {$count == 0} {
    lappend errors "$column: $pattern matches no register"
    lappend lines [format "%-10s %-30s %6d %5s %5s %9s" $column $pattern 0 - - -]
    continue
  }
  set flops [lsort -command fp::compare_slice $flops]
  if {$per_row == 0} {
    set per_row [expr {int(ceil(double($count) / $fp::datapath_rows))}]
  }
  set rows_used [expr {int(ceil(double($count) / $per_row))}]
  set cell_width 0
  foreach inst $flops {
    set cell_width [expr {max($cell_width, [[$inst getMaster] getWidth])}]
  }
  set column_width [expr {$per_row * $cell_width}]

  # Rows the column may use, and its left edge
  switch $place {
    datapath {
      set low $datapath_y0
      set high $datapath_y1
      set x [expr {$datapath_x0 + $share * ($datapath_x1 - $datapath_x0 - [fp::um $column_width])}]
      set first_y [expr {$core_y0 + $bank_height - $rows_used * $row_height / 2}]
    }
    west {
      set low $band_low
      set high $band_high
      set x $core_x0
      set first_y $band_low
    }
    east {
      set low $band_low
      set high $band_high
      set x [expr {$core_x1 - [fp::um $column_width] - 2 * [fp::site_width]}]
      set first_y $band_low
    }
  }
  set x_dbu [expr {[fp::to_dbu $core_x0] + (([fp::to_dbu $x] - [fp::to_dbu $core_x0]) / $site) * $site}]
  set ys {}
  foreach y $row_ys {
    set y_um [fp::um $y]
    if {$y_um >= $low - 1e-6 && $y_um + $row_height <= $high + 1e-6 && [fp::segment_at $row_segments $y $x_dbu] ne ""} {
      lappend ys $y
    }
  }
  set available [llength $ys]
  set start [lsearch -bisect -integer $ys [fp::to_dbu $first_y]]
  set start [expr {max(0, min($start, $available - $rows_used))}]
  if {$rows_used > $available} {
    lappend errors "$column: $rows_used rows needed, $available available"
    lappend lines [format "%-10s %-30s %6d %5d %5d %9d" $column $pattern $count $per_row $rows_used $available]
    continue
  }

  # Rows by bit; lanes and partial products fill each row from the west
  set index 0
  set x_max $x_dbu
  foreach inst $flops {
    set y [lindex $ys [expr {$start + $index / $per_row}]]
    lassign [fp::segment_at $row_segments $y $x_dbu] - segment_x1 orient
    if {$index % $per_row == 0} {
      set cursor $x_dbu
    }
    set width [[$inst getMaster] getWidth]
    set cursor [fp::free_x taken $y $cursor $width $segment_x1]
    if {$cursor < 0} {
      lappend errors "$column: row at y [fp::um $y] is full"
      break
    }
    $inst setOrient $orient
    $inst setLocation $cursor $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    dict lappend taken $y [list $cursor [expr {$cursor + $width}]]
    lappend record [format "%s %s %.3f %.3f %s" $column [$inst getName] [fp::um $cursor] [fp::um $y] $orient]
    set cursor [expr {$cursor + $width}]
    set x_max [expr {max($x_max, $cursor)}]
    incr index
  }
  incr placed_total $index
  lappend lines [format "%-10s %-30s %6d %5d %5d %9d %7.2f-%-7.2f" $column $pattern $count $per_row \
    $rows_used $available [fp::um $x_dbu] [fp::um $x_max]]
}

# REPORT
set report [open [fp::report_file slices.rpt] w]
foreach line $lines {
  puts $line
  puts $report "# $line"
}
foreach line $record {
  puts $report $line
}
close $report
puts "fp: $placed_total slice registers placed and fixed"
if {[llength $errors] > 0} {
  foreach error_line $errors {
    puts "fp: error $error_line"
  }
  error "fp: [llength $errors] slice columns failed"
}

source [file join [file dirname [info script]] weights.tcl]
