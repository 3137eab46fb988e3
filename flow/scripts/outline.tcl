# Cells, taps and macros fill OUTLINE_UTILIZATION percent of the core, at the
# aspect OUTLINE_ASPECT (height over width) or the height OUTLINE_HEIGHT. Flops
# count at the size of their scan twin, which replaces them after the floorplan.
# Once the outline is frozen, OUTLINE_CORE gives the core's width and height,
# and the netlist's share of it is reported and held to OUTLINE_MAX_UTILIZATION.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# tap estimate: two end caps and one tap per 25 um in every row
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set row_height [expr {double([$tap getHeight]) / $dbu}]

set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set tap_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $utilization}]
  if {[info exists ::env(OUTLINE_HEIGHT)]} {
    set height $::env(OUTLINE_HEIGHT)
    set width [expr {$core_area / $height}]
  } else {
    set width [expr {sqrt($core_area / $::env(OUTLINE_ASPECT))}]
    set height [expr {$::env(OUTLINE_ASPECT) * $width}]
  }
  set tap_count [expr {int($height / $row_height) * (2 + int($width / 25.0))}]
}

# round the core up to whole sites and rows
set site_width 0.054
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# the frozen outline
if {[info exists ::env(OUTLINE_CORE)] && $::env(OUTLINE_CORE) ne ""} {
  lassign $::env(OUTLINE_CORE) width height
  set share [expr {100.0 * ($cell_area + $macro_area + $tap_count * $tap_area) / ($width * $height)}]
  puts [format "outline: frozen core %.3f x %.3f um, netlist at %.1f%% of it" $width $height $share]
  if {[info exists ::env(OUTLINE_MAX_UTILIZATION)] && $share > $::env(OUTLINE_MAX_UTILIZATION)} {
    utl::error FLW 990 [format "the netlist fills %.1f%% of the frozen core, over %s%%" \
      $share $::env(OUTLINE_MAX_UTILIZATION)]
  }
}
set margin $::env(OUTLINE_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "outline: cells %.1f um2, macros %.1f um2, about %d taps" \
  $cell_area $macro_area $tap_count]
puts [format "outline: core %.3f x %.3f um at %.0f%% utilization" \
  $width $height $::env(OUTLINE_UTILIZATION)]
