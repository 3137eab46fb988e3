# The controller feeds both nets in the same rows, and pdngen's M8 strap on
# each feed row belongs to the ground alone. The strap is cut into 19 um
# segments centred on the feed columns, each on its column's net, and the vias
# to M7 and M9 move with them, so that every feed stands over a via array of
# its own net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set rows [expr {int($die_height / 40)}]
set first_row [expr {$die_height / 2 - ($rows - 1) * 20.0}]
set row_heights {}
for {set index 0} {$index < $rows} {incr index} {
  lappend row_heights [expr {round(($first_row + 40.0 * $index) * $dbu)}]
}

proc feed_row_wires {net_name} {
  set wires {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      lappend wires [list $swire $box]
    }
  }
  return $wires
}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    return {}
  }
  list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# the ground's first M9 strap is the first feed column
set first_column ""
foreach item [feed_row_wires VSS] {
  set box [lindex $item 1]
  if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$first_column eq "" || $centre < $first_column} {
      set first_column $centre
    }
  }
}
if {$first_column eq ""} {
  utl::error FLW 1001 "feed rows: VSS has no M9 strap"
}

# the row straps, and the vias on them
set half_segment [expr {round(9.5 * $dbu)}]
set column_pitch [expr {round(20.0 * $dbu)}]
set cut 0
foreach height $row_heights {
  set strap ""
  foreach item [feed_row_wires VSS] {
    lassign $item swire box
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"
        && abs(([$box yMin] + [$box yMax]) / 2 - $height) <= 0.05 * $dbu} {
      set strap $item
    }
  }
  if {$strap eq ""} {
    utl::error FLW 1002 "feed rows: no VSS M8 strap centred on the row at [expr {$height / double($dbu)}] um"
  }
  lassign $strap ground_wire box
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
  odb::dbSBox_destroy $box

  # segments of both nets along the row
  set segments {}
  set first [expr {int(floor(double($x_low - $first_column) / $column_pitch)) - 1}]
  set last [expr {int(ceil(double($x_high - $first_column) / $column_pitch)) + 1}]
  for {set column $first} {$column <= $last} {incr column} {
    set centre [expr {$first_column + $column * $column_pitch}]
    set left [expr {max($x_low, $centre - $half_segment)}]
    set right [expr {min($x_high, $centre + $half_segment)}]
    if {$right - $left < 2 * $dbu} {
      continue
    }
    lappend segments [list [expr {$column % 2 == 0 ? "VSS" : "VDD"}] $left $right]
  }

  # via definitions of each layer pair, from the same net's vias on other M8 straps
  foreach net_name {VSS VDD} {
    foreach item [feed_row_wires $net_name] {
      lassign $item swire via_box
      if {![$via_box isVia]} continue
      set pair [via_layers $via_box]
      if {$pair ni {{M7 M8} {M8 M9}}} continue
      set width [expr {[$via_box xMax] - [$via_box xMin]}]
      set key "$pair $width"
      if {![info exists via_def($key)]} {
        set via_def($key) [$via_box getBlockVia]
      }
    }
  }

  # vias of the ground on the row strap stay only under its own segments
  foreach item [feed_row_wires VSS] {
    lassign $item swire via_box
    if {![$via_box isVia] || [via_layers $via_box] ni {{M7 M8} {M8 M9}}} continue
    if {[$via_box yMin] < $y_low || [$via_box yMax] > $y_high} continue
    set keep 0
    foreach segment $segments {
      lassign $segment net_name left right
      if {$net_name eq "VSS" && [$via_box xMin] >= $left && [$via_box xMax] <= $right} {
        set keep 1
      }
    }
    if {!$keep} {
      odb::dbSBox_destroy $via_box
      incr cut
    }
  }

  # segments, and vias to the straps of their net that cross them
  foreach segment $segments {
    lassign $segment net_name left right
    set swire [lindex [lindex [feed_row_wires $net_name] 0] 0]
    odb::dbSBox_create $swire $layer $left $y_low $right $y_high STRIPE
    if {$net_name eq "VSS"} continue
    foreach item [feed_row_wires VDD] {
      set cross [lindex $item 1]
      if {[$cross isVia]} continue
      set cross_layer [[$cross getTechLayer] getName]
      if {$cross_layer ni {M7 M9}} continue
      if {[$cross xMin] < $left || [$cross xMax] > $right} continue
      if {[$cross yMin] > $y_low || [$cross yMax] < $y_high} continue
      set pair [expr {$cross_layer eq "M7" ? {M7 M8} : {M8 M9}}]
      set key "$pair [expr {[$cross xMax] - [$cross xMin]}]"
      if {![info exists via_def($key)]} {
        utl::error FLW 1003 "feed rows: no $pair via for a strap [expr {[$cross xMax] - [$cross xMin]}] wide"
      }
      odb::dbSBox_create $swire $via_def($key) [expr {([$cross xMin] + [$cross xMax]) / 2}] \
        [expr {($y_low + $y_high) / 2}] STRIPE
    }
  }
}
utl::info FLW 1004 "feed rows: [llength $row_heights] M8 row straps split between VDD and VSS, $cut ground vias removed"
