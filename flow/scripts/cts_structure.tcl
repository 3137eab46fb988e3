# The top's clock tree: one buffer kind, a trunk from the clock port along the
# reserved channel to one balance point under the east partition's clock pin,
# and from there a branch to each partition's clock pin and to each region of
# the top's registers. The tree builder's trees below the clock gates are kept.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set scenes {slow fast}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc center_of {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  return [get_property [get_cells [$inst getName]] is_buffer]
}

source [file join [file dirname [info script]] clock_arrival.tcl]

proc scene_arrival {pin_name scene} {
  return [pin_clock_arrival [get_pins $pin_name] $scene]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [output_of $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      if {![is_tree_buffer $inst]} {
        lappend found $iterm
      }
      continue
    }
    set cell [get_cells [$inst getName]]
    if {[get_property $cell is_buffer] || [get_property $cell is_clock_gate]} {
      lappend found {*}[registers_below [$output getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# the builder's tree above the clock gates comes out
set port [$block findBTerm clk]
set port_net [$port getNet]
set tree_buffers {}
set sinks {}
set nets [list $port_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      lappend tree_buffers $inst
      set output [output_of $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $tree_buffers {
  set output [output_of $inst]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [$net getITermCount] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
utl::info FLW 985 "[llength $tree_buffers] buffers of the builder above the clock gates removed"

# sinks by kind
set partitions {}
set gates {}
set registers {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $iterm
  } elseif {[get_property [get_cells [$inst getName]] is_clock_gate]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
utl::info FLW 986 [format "clock sinks: %d partitions, %d clock gates, %d registers" \
  [llength $partitions] [llength $gates] [llength $registers]]

# partitions' insertion from the views next to their Liberty
set view_dir [file dirname [lindex $::env(ADDITIONAL_LIBS) 0]]
foreach iterm $partitions {
  set master [[[$iterm getInst] getMaster] getName]
  foreach scene $scenes {
    set file_name [file join $view_dir ${master}_$scene.insertion]
    if {![file exists $file_name]} {
      utl::error FLW 987 "$file_name is missing; write the views again"
    }
    set file [open $file_name]
    set lines [split [read $file] "\n"]
    close $file
    foreach line $lines {
      if {[lindex $line 0] eq "mean"} {
        set insertion($master,$scene) [lindex $line 1]
      }
    }
  }
}

# Places from the database. The partition east of the others stands next to
# the clock port, and the trunk runs in the channels south and west of it.
set east_partition ""
foreach iterm $partitions {
  set inst [$iterm getInst]
  if {$east_partition eq "" || [lindex [box_of $inst] 0] > [lindex [box_of $east_partition] 0]} {
    set east_partition $inst
  }
}
lassign [box_of $east_partition] east_x1 east_y1 east_x2 east_y2
set lanes {}
foreach iterm $partitions {
  if {[$iterm getInst] ne $east_partition} {
    lappend lanes [$iterm getInst]
  }
}
set lanes_x1 1e9
set lanes_x2 -1e9
set lanes_y_mid 0.0
foreach inst $lanes {
  lassign [box_of $inst] x1 y1 x2 y2
  set lanes_x1 [expr {min($lanes_x1, $x1)}]
  set lanes_x2 [expr {max($lanes_x2, $x2)}]
  set lanes_y_mid [expr {$lanes_y_mid + ($y1 + $y2) / 2 / [llength $lanes]}]
}
set spine_y1 -1e9
set spine_y2 1e9
foreach inst $lanes {
  lassign [box_of $inst] x1 y1 x2 y2
  if {($y1 + $y2) / 2 < $lanes_y_mid} {
    set spine_y1 [expr {max($spine_y1, $y2)}]
  } else {
    set spine_y2 [expr {min($spine_y2, $y1)}]
  }
}
set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]

set trunk_x [expr {($lanes_x2 + $east_x1) / 2}]
set trunk_y [expr {($core_y1 + $east_y1) / 2}]
set spine_y [expr {($spine_y1 + $spine_y2) / 2}]
set ingress_x [expr {($core_x1 + $lanes_x1) / 2}]
set egress_x [expr {($east_x2 + $core_x2) / 2}]

# The balance point stands in the channel under the east partition's clock
# pin. That partition has the longest insertion of its own, and with the
# balance point on the spine its branch ran back down the channel, which put
# the flip-flops behind it and every branch matched to it past the 595 ps of
# insertion (606 ps at SS after global routing).
foreach iterm $partitions {
  if {[$iterm getInst] eq $east_partition} {
    set balance_x [lindex [center_of $iterm] 0]
  }
}
utl::info FLW 988 [format "clock trunk at x %.2f and y %.2f, spine at y %.2f, balance point at %.2f %.2f" \
  $trunk_x $trunk_y $spine_y $balance_x $trunk_y]

# the way from the balance point to a place, under the east partition, or
# west to the trunk channel, up it and along the spine
proc route_to {x y} {
  global trunk_x trunk_y spine_y balance_x lanes_x1 east_x2 ingress_x egress_x
  set points [list [list $balance_x $trunk_y]]
  if {$x > $east_x2} {
    lappend points [list $egress_x $trunk_y] [list $egress_x $y]
  } elseif {$x > $trunk_x} {
    lappend points [list $x $trunk_y]
  } elseif {$x < $lanes_x1} {
    lappend points [list $trunk_x $trunk_y] [list $trunk_x $spine_y] [list $ingress_x $spine_y] \
      [list $ingress_x $y]
  } else {
    lappend points [list $trunk_x $trunk_y] [list $trunk_x $spine_y] [list $x $spine_y]
  }
  lappend points [list $x $y]
  return $points
}

# n points spread evenly over a path, the last at its end
proc points_along {points count {first 1}} {
  set length 0.0
  set segments {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend segments [list $from $to $step]
    set length [expr {$length + $step}]
  }
  set result {}
  for {set index $first} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    foreach segment $segments {
      lassign $segment from to step
      if {$distance <= $step + 1e-6 || $segment eq [lindex $segments end]} {
        set fraction [expr {$step > 0 ? min(1.0, $distance / $step) : 0.0}]
        lappend result [list \
          [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
          [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
        break
      }
      set distance [expr {$distance - $step}]
    }
  }
  return $result
}

proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# a chain of buffers at the given places from a net; returns its output net
set buffer_index 0
proc add_chain {prefix input_net points} {
  global block buffer_master dbu buffer_index
  set net $input_net
  set chain {}
  foreach point $points {
    set name "${prefix}_$buffer_index"
    incr buffer_index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend chain $buffer
  }
  return [list $net $chain]
}

# About 90 um of M5 a stage gives the east partition's pin its earliest clock.
# With BUFx12 it came about 25 ps later, and 120 um stages were slower still.
set stage_length 90.0

# trunk
lassign [center_of $port] port_x port_y
set trunk_points [list [list $port_x [expr {$port_y + 2.0}]] [list $port_x $trunk_y] \
  [list $balance_x $trunk_y]]
set count [expr {max(1, int(ceil([path_length $trunk_points] / $stage_length)))}]
lassign [add_chain clock_trunk $port_net [points_along $trunk_points $count 0]] root_net trunk
utl::info FLW 989 [format "trunk of %d buffers over %.1f um" [llength $trunk] [path_length $trunk_points]]

# Leaf groups: each clock gate with the builder's tree below it, and clusters
# of the ungated registers of one region, each behind a buffer of its own.
proc region_of {x y} {
  global lanes_x1 east_x2
  if {$x < $lanes_x1} {
    return ingress
  }
  if {$x > $east_x2} {
    return egress
  }
  return spine
}

set cluster_size 24
proc split_cluster {iterms} {
  if {[llength $iterms] <= $::cluster_size} {
    return [list $iterms]
  }
  set places [lmap iterm $iterms {concat [center_of $iterm] [list $iterm]}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap place [lsort -real -index $axis $places] {lindex $place 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_cluster [lrange $sorted $half end]]]
}

proc mean_place {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [center_of $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# every sink: its kind, place, region, the pin that it is fed at and the
# register clock pins whose mean arrival it is balanced on
set sink_names {}
proc add_sink {name kind root place pins} {
  global sink sink_names
  lassign $place x y
  set sink($name,kind) $kind
  set sink($name,root) $root
  set sink($name,place) $place
  set sink($name,region) [region_of $x $y]
  set sink($name,pins) $pins
  set sink($name,stages) 1
  set sink($name,trim) 0.0
  set sink($name,chain) {}
  lappend sink_names $name
}

foreach iterm $partitions {
  add_sink [[$iterm getInst] getName] partition $iterm [center_of $iterm] {}
}
foreach iterm $gates {
  set inst [$iterm getInst]
  set pins [lmap pin [registers_below [[output_of $inst] getNet]] {iterm_name $pin}]
  add_sink [$inst getName] gate $iterm [center_of $inst] $pins
}

set by_region [dict create]
foreach iterm $registers {
  lassign [center_of $iterm] x y
  dict lappend by_region [region_of $x $y] $iterm
}
set cluster_index 0
dict for {region iterms} $by_region {
  foreach cluster [split_cluster $iterms] {
    set place [mean_place $cluster]
    set name "clock_cluster_$cluster_index"
    incr cluster_index
    set driver [odb::dbInst_create $block $buffer_master $name]
    $driver setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]
    $driver setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach pin $cluster {
      $pin connect $net
    }
    add_sink $name cluster [$driver findITerm A] $place [lmap pin $cluster {iterm_name $pin}]
  }
}
utl::info FLW 997 "$cluster_index clusters of ungated registers"

# Branches from the balance point: one for each partition, and one for each
# region of the top's own leaf groups. The spine's groups share a branch only
# within a stretch of at most segment_length.
set segment_length 60.0
set branch_sinks [dict create]
set spine_sinks {}
foreach name $sink_names {
  if {$sink($name,kind) eq "partition"} {
    dict set branch_sinks $name [list $name]
  } elseif {$sink($name,region) eq "spine"} {
    lappend spine_sinks [list [lindex $sink($name,place) 0] $name]
  } else {
    dict lappend branch_sinks $sink($name,region) $name
  }
}
set segment 0
set segment_start ""
foreach item [lsort -real -index 0 $spine_sinks] {
  lassign $item x name
  if {$segment_start ne "" && $x - $segment_start > $segment_length} {
    incr segment
    set segment_start ""
  }
  if {$segment_start eq ""} {
    set segment_start $x
  }
  dict lappend branch_sinks spine_$segment $name
}

dict for {branch names} $branch_sinks {
  if {[llength $names] == 1 && $sink([lindex $names 0],kind) eq "partition"} {
    set tap $sink([lindex $names 0],place)
  } else {
    set sum_x 0.0
    set sum_y 0.0
    foreach name $names {
      set sum_x [expr {$sum_x + [lindex $sink($name,place) 0]}]
      set sum_y [expr {$sum_y + [lindex $sink($name,place) 1]}]
    }
    set tap [list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
  }
  set points [route_to {*}$tap]
  set count [expr {max(1, int(ceil([path_length $points] / $stage_length)))}]
  lassign [add_chain clock_branch $root_net [points_along $points $count 0]] net chain
  set branch_route($branch) $points
  set branch_tap($branch) $net
  set branch_chain($branch) {}
  set branch_members($branch) $names
  foreach name $names {
    set sink($name,branch) $branch
    if {$sink($name,kind) eq "partition"} {
      set sink($name,route) $points
    } else {
      set sink($name,route) [list $tap [list [lindex $sink($name,place) 0] [lindex $tap 1]] $sink($name,place)]
    }
  }
  utl::info FLW 992 [format "branch %s: %d buffers over %.1f um to %.1f %.1f, %d sinks" \
    $branch [llength $chain] [path_length $points] {*}$tap [llength $names]]
}

# A sink's own stages stand at its place, pad_length apart along its route,
# so that they add cell delay with short wires. The last one may stand trim um
# back from the place for the part of a stage that a partition needs.
set pad_length 10.0
proc point_back {points distance} {
  set reversed [lreverse $points]
  foreach from [lrange $reversed 0 end-1] to [lrange $reversed 1 end] {
    set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$distance <= $step} {
      set fraction [expr {$step > 0 ? $distance / $step : 0.0}]
      return [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points 0]
}

# The stages that every sink of a branch needs are shared, at the branch's
# tap. Each sink keeps its last stage for itself.
proc build_chain {chain feed route count trim prefix} {
  global pad_length
  foreach inst $chain {
    set net [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set offset [expr {$trim + (($count - $index) % 2) * $pad_length}]
    lappend points [point_back $route $offset]
  }
  return [add_chain $prefix $feed $points]
}

proc build_branch {branch} {
  global sink branch_route branch_tap branch_chain branch_members
  set shared [expr {max(0, [tcl::mathfunc::min {*}[lmap name $branch_members($branch) {set sink($name,stages)}]] - 1)}]
  lassign [build_chain $branch_chain($branch) $branch_tap($branch) $branch_route($branch) \
    $shared 0.0 clock_shared] feed branch_chain($branch)
  foreach name $branch_members($branch) {
    $sink($name,root) disconnect
    lassign [build_chain $sink($name,chain) $feed $sink($name,route) \
      [expr {$sink($name,stages) - $shared}] $sink($name,trim) clock_stage] net sink($name,chain)
    $sink($name,root) connect $net
  }
}
foreach branch [array names branch_members] {
  build_branch $branch
}

# balance at both corners on mean arrivals
set_propagated_clock [all_clocks]
proc measure_sinks {} {
  global sink sink_names scenes insertion
  estimate_parasitics -placement
  sta::find_timing
  foreach name $sink_names {
    foreach scene $scenes {
      if {$sink($name,kind) eq "partition"} {
        set master [[[$sink($name,root) getInst] getMaster] getName]
        set value [expr {[scene_arrival [iterm_name $sink($name,root)] $scene] + $insertion($master,$scene)}]
      } else {
        set sum 0.0
        foreach pin $sink($name,pins) {
          set sum [expr {$sum + [scene_arrival $pin $scene]}]
        }
        set value [expr {$sum / [llength $sink($name,pins)]}]
      }
      set sink($name,arrival,$scene) $value
    }
  }
}

# delay of one pad stage at each corner, from the shared chains
proc stage_delays {chains} {
  global scenes
  foreach scene $scenes {
    set sum 0.0
    set count 0
    foreach chain $chains {
      foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        set sum [expr {$sum + [scene_arrival [$to getName]/A $scene] - [scene_arrival [$from getName]/A $scene]}]
        incr count
      }
    }
    dict set delays $scene [expr {$count ? $sum / $count : 0.0}]
  }
  return $delays
}

# The targets at the two corners are searched so that the partitions and the
# mean of the top's registers come closest to them, the earlier the better.
# Each sink then takes the stage count (and a partition the trim) that brings
# it nearest at both.
set trim_step 4.0
set trim_max 80.0
proc choose_stages {delays slope_list} {
  global sink sink_names scenes trim_step trim_max
  array set slopes $slope_list
  set delay_slow [dict get $delays slow]
  set delay_fast [dict get $delays fast]
  set lowest -1e9
  set registers 0
  foreach name $sink_names {
    set minimum [expr {$sink($name,kind) eq "partition" ? 0 : 1}]
    set base [expr {$sink($name,arrival,slow) - ($sink($name,stages) - $minimum) * $delay_slow
      - $sink($name,trim) * [lindex $slopes($name) 0]}]
    set lowest [expr {max($lowest, $base)}]
    incr registers [llength $sink($name,pins)]
  }
  set best ""
  for {set target_slow $lowest} {$target_slow < $lowest + 1.5 * $delay_slow} {set target_slow [expr {$target_slow + 1.0}]} {
    # first guess at the fast target: every sink on its nearest stage count at SS
    set guesses {}
    foreach name $sink_names {
      set steps [expr {round(($target_slow - $sink($name,arrival,slow)) / $delay_slow)}]
      lappend guesses [expr {$sink($name,arrival,fast) + $steps * $delay_fast}]
    }
    set low_fast [expr {floor([tcl::mathfunc::min {*}$guesses])}]
    set high_fast [expr {ceil([tcl::mathfunc::max {*}$guesses])}]
    for {set target_fast $low_fast} {$target_fast <= $high_fast} {set target_fast [expr {$target_fast + 1.0}]} {
      set worst_partition 0.0
      set worst_group 0.0
      set sum_slow 0.0
      set sum_fast 0.0
      set choice {}
      foreach name $sink_names {
        lassign $slopes($name) slope_slow slope_fast
        set stages [expr {$sink($name,stages) + ($target_slow - $sink($name,arrival,slow)) / $delay_slow}]
        set options {}
        if {$sink($name,kind) eq "partition"} {
          lappend options {0 0.0}
          foreach count [list [expr {int(floor($stages)) - 1}] [expr {int(floor($stages))}] [expr {int(ceil($stages))}]] {
            for {set trim 0.0} {$count > 0 && $trim <= $trim_max} {set trim [expr {$trim + $trim_step}]} {
              lappend options [list $count $trim]
            }
          }
        } else {
          lappend options {1 0.0} [list [expr {int(floor($stages))}] 0.0] [list [expr {int(ceil($stages))}] 0.0]
        }
        set nearest ""
        foreach option $options {
          lassign $option count trim
          if {$count < 1 && $sink($name,kind) ne "partition"} {
            continue
          }
          set step [expr {$count - $sink($name,stages)}]
          set stretch [expr {$trim - $sink($name,trim)}]
          set slow [expr {$sink($name,arrival,slow) + $step * $delay_slow + $stretch * $slope_slow}]
          set fast [expr {$sink($name,arrival,fast) + $step * $delay_fast + $stretch * $slope_fast}]
          # a change has to gain a picosecond, so that the passes settle
          set error [expr {max(abs($slow - $target_slow), abs($fast - $target_fast))}]
          set rank [expr {$step != 0 || abs($stretch) > 1e-6 ? $error + 1.0 : $error}]
          if {$nearest eq "" || $rank < [lindex $nearest 0] - 1e-9} {
            set nearest [list $rank $error $count $trim $slow $fast]
          }
        }
        lassign $nearest rank error count trim slow fast
        dict set choice $name [list $count $trim]
        if {$sink($name,kind) eq "partition"} {
          set worst_partition [expr {max($worst_partition, $error)}]
        } else {
          set worst_group [expr {max($worst_group, $error)}]
          set weight [llength $sink($name,pins)]
          set sum_slow [expr {$sum_slow + $weight * $slow}]
          set sum_fast [expr {$sum_fast + $weight * $fast}]
        }
      }
      set top_error [expr {max(abs($sum_slow / $registers - $target_slow), abs($sum_fast / $registers - $target_fast))}]
      set score [expr {max($worst_partition, $top_error) + 0.1 * $worst_group
        + 0.05 * ($target_slow - $lowest)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $target_slow $target_fast $choice]
      }
    }
  }
  return $best
}

# trim delay in ps per um at SS and FF, measured once a trim changes
foreach name $sink_names {
  set slopes($name) {0.25 0.2}
}
foreach pass {0 1 2 3 4 5 6 7} {
  measure_sinks
  foreach name [array names remembered] {
    lassign $remembered($name) trim slow fast
    set stretch [expr {$sink($name,trim) - $trim}]
    set slope_slow [expr {($sink($name,arrival,slow) - $slow) / $stretch}]
    set slope_fast [expr {($sink($name,arrival,fast) - $fast) / $stretch}]
    if {$slope_slow > 0.02 && $slope_fast > 0.02} {
      set slopes($name) [list $slope_slow $slope_fast]
    }
  }
  array unset remembered
  if {[info exists ::env(CTS_STRUCTURE_DEBUG)]} {
    foreach name $sink_names {
      puts [format "debug pass %d %-45s %-8s %2d stages trim %4.0f  %6.1f SS %6.1f FF" $pass $name \
        $sink($name,branch) $sink($name,stages) $sink($name,trim) $sink($name,arrival,slow) $sink($name,arrival,fast)]
    }
  }
  set chains {}
  foreach branch [array names branch_chain] {
    if {[llength $branch_chain($branch)] > 1} {
      lappend chains $branch_chain($branch)
    }
  }
  set delays [stage_delays [expr {[llength $chains] ? $chains : [list $trunk]}]]
  lassign [choose_stages $delays [array get slopes]] score target_slow target_fast choice
  utl::info FLW 993 [format "balance pass %d: stage %.1f ps SS, %.1f ps FF, targets %.1f and %.1f ps, score %.1f" \
    $pass [dict get $delays slow] [dict get $delays fast] $target_slow $target_fast $score]
  set changed [dict create]
  dict for {name option} $choice {
    lassign $option count trim
    if {$count != $sink($name,stages) || $trim != $sink($name,trim)} {
      if {$count == $sink($name,stages) && $trim != $sink($name,trim)} {
        set remembered($name) [list $sink($name,trim) $sink($name,arrival,slow) $sink($name,arrival,fast)]
      }
      set sink($name,stages) $count
      set sink($name,trim) $trim
      dict set changed $sink($name,branch) 1
    }
  }
  if {![dict size $changed]} {
    break
  }
  foreach branch [dict keys $changed] {
    build_branch $branch
  }
}

detailed_placement
measure_sinks

# per-instance figures: the top's registers as one instance, each partition
set registers 0
foreach scene $scenes {
  set sum($scene) 0.0
}
foreach name $sink_names {
  if {$sink($name,kind) ne "partition"} {
    foreach scene $scenes {
      set sum($scene) [expr {$sum($scene) + [llength $sink($name,pins)] * $sink($name,arrival,$scene)}]
    }
    incr registers [llength $sink($name,pins)]
  }
}
foreach scene $scenes {
  set means($scene) [list [list top [expr {$sum($scene) / $registers}]]]
}
foreach name $sink_names {
  if {$sink($name,kind) eq "partition"} {
    foreach scene $scenes {
      lappend means($scene) [list $name $sink($name,arrival,$scene)]
    }
  }
}
foreach scene $scenes {
  set values [lmap item $means($scene) {lindex $item 1}]
  set middle [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  foreach item $means($scene) {
    lassign $item name value
    utl::info FLW 994 [format "%s: %s mean arrival %.1f ps, %+.1f from the middle %.1f" \
      $scene $name $value [expr {$value - $middle}] $middle]
  }
}
foreach name $sink_names {
  if {[info exists ::env(CTS_STRUCTURE_DEBUG)] || $sink($name,kind) eq "partition"} {
    utl::info FLW 996 [format "%s %s on %s: %d stages, trim %.0f um, %.1f ps SS, %.1f ps FF" \
      $sink($name,kind) $name $sink($name,branch) $sink($name,stages) $sink($name,trim) \
      $sink($name,arrival,slow) $sink($name,arrival,fast)]
  }
}
set count 0
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    incr count
  }
}
utl::info FLW 995 "$count $buffer_cell buffers in the structure"
