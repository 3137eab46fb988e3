# Balance the top's tree against the partitions' own trees. The tree builder
# runs without delay buffers (-delay_buffer_derate 0), since its balancing of
# the partitions' insertion and of the gated branches overshot by up to 200 ps.
# Here every leaf group (the sinks of one leaf driver) gets the delay that
# brings its clock arrival to the latest group's: a register counts at its
# clock pin, a partition at its clock pin plus the insertion delay that its
# timing view gives (max_clock_tree_path). Delay cells go in front of the leaf
# driver, so that they drive one input each. The loop adds one cell a group a
# pass and measures again, until every group lies within CTS_BALANCE_TOLERANCE
# ps of the target.

proc balance_clock_tree_path {lib_file cell} {
  # the rising max_clock_tree_path of the cell's clock pin in a timing view
  set text [read [open $lib_file]]
  if {![regexp "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text]} {
    utl::error FLW 971 "$lib_file has no cell $cell"
  }
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)"} \
          $text -> value]} {
    utl::error FLW 972 "$lib_file has no max_clock_tree_path"
  }
  return $value
}

proc balance_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc balance_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "POWER"
        && [[$iterm getMTerm] getSigType] ne "GROUND"} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return $iterm
      }
    }
  }
  return NULL
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tolerance [expr {[info exists ::env(CTS_BALANCE_TOLERANCE)] ? $::env(CTS_BALANCE_TOLERANCE) : 12.0}]

# partitions' insertion delays from their slow views
set insertion [dict create]
foreach lib $::env(ADDITIONAL_LIBS) {
  set cell [regsub {_slow\.lib$} [file tail $lib] {}]
  dict set insertion $cell [balance_clock_tree_path $lib $cell]
  utl::info FLW 973 [format "%s: insertion delay %.1f ps from its view" $cell [dict get $insertion $cell]]
}

# the delay cells, slowest first, with the delay each adds at the slow corner
# (measured upper figures, so that a cell never overshoots the target)
set delay_cells {
  {HB4xp67_ASAP7_75t_R 120.0}
  {HB2xp67_ASAP7_75t_R 70.0}
  {BUFx2_ASAP7_75t_R 25.0}
}
unset_dont_use [get_lib_cells {HB4xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}]

proc balance_groups {insertion} {
  # {leaf driver name} -> {mean effective arrival, sink pins}
  set block [ord::get_db_block]
  set arrivals [dict create]
  set sinks [dict create]
  set drivers [dict create]
  foreach pin [get_pins -of_objects [all_registers -cells -edge_triggered] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    # partitions and SRAMs count below, or not at all
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    set name [[$driver getInst] getName]
    dict lappend arrivals $name $arrival
    dict lappend sinks $name $iterm
    dict set drivers $name $name
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $insertion $master]} {
      continue
    }
    set iterm [$inst findITerm clk]
    set pin [get_pins [$inst getName]/clk]
    set arrival [expr {[get_property $pin arrival_max_rise] + [dict get $insertion $master]}]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      utl::warn FLW 977 "[$inst getName] has no clock driver"
      continue
    }
    # each partition is a group of its own
    set name "partition [$inst getName]"
    dict lappend arrivals $name $arrival
    dict lappend sinks $name $iterm
    dict set drivers $name [[$driver getInst] getName]
  }
  set result [dict create]
  dict for {name values} $arrivals {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    dict set result $name [list [expr {$sum / [llength $values]}] [dict get $sinks $name] \
      [dict get $drivers $name]]
  }
  return $result
}

# A leaf driver is delayed as a whole when it drives only its group's sinks and
# the builder's dummy loads; otherwise its group first gets a buffer of its own.
proc balance_isolate {name sink_iterms} {
  set block [ord::get_db_block]
  set driver [$block findInst $name]
  set net [[balance_output $driver] getNet]
  set own 1
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $driver || [lsearch -exact $sink_iterms $iterm] >= 0} {
      continue
    }
    set output [balance_output [$iterm getInst]]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set own 0
      break
    }
  }
  if {$own && [balance_input $driver] ne "NULL"} {
    return $driver
  }
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm $sink_iterms {
    lappend pins [balance_sta_pin $iterm]
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $sink_iterms]
  set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $pins \
    -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
    -buffer_name clock_group -net_name clock_group_net]
  set inst [sta::sta_to_db_inst $buffer]
  [[balance_output $inst] getNet] setSigType CLOCK
  return $inst
}

# the builder's own delay chains out: each delay buffer's loads go back to its
# input net
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set in_net [[balance_input $inst] getNet]
  set out_net [[balance_output $inst] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr removed
}
utl::info FLW 978 "$removed delay buffers of the tree builder removed"

# The builder's clusters take no account of the partitions, so some of its nets
# run from the spine to the egress column across the tracker, which no wire of
# M1 to M6 can cross: global routing took them round it, 200 ps late. Every
# clock load east of the partition named in CTS_EAST_OF whose driver stands
# west of it moves to a feed of its own from the clock port, which stands at
# that corner: one buffer for each net that it leaves, all driven by one
# buffer at the port.
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
if {[info exists ::env(CTS_EAST_OF)] && $::env(CTS_EAST_OF) ne ""} {
  set wall [$block findInst $::env(CTS_EAST_OF)]
  set east_x [[$wall getBBox] xMax]
  set moves [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $port_net} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {$driver_x >= $east_x} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box xMin] >= $east_x} {
        dict lappend moves [$net getName] $iterm
      }
    }
  }
  if {[dict size $moves]} {
    set root [odb::dbInst_create $block $buffer_master clock_east_root]
    $root setLocation [expr {$east_x + 2 * $dbu}] [expr {$port_y + 2 * $dbu}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $port_net
    set root_net [odb::dbNet_create $block clock_east_root_net]
    $root_net setSigType CLOCK
    [$root findITerm Y] connect $root_net
    set index 0
    dict for {name iterms} $moves {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set buffer [odb::dbInst_create $block $buffer_master clock_east_$index]
      $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $root_net
      set net [odb::dbNet_create $block clock_east_${index}_net]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      utl::info FLW 983 "[llength $iterms] clock loads of $name east of $::env(CTS_EAST_OF) fed from the port"
      incr index
    }
  }
}

# The partitions named in CTS_DIRECT_PARTITIONS (the tracker, whose own tree is
# the longest and which stands next to the clock port) leave the built tree and
# are fed from the port through a chain of their own, one buffer for every
# 60 um or part of it; the rest of the tree is then delayed to match them.
foreach name [expr {[info exists ::env(CTS_DIRECT_PARTITIONS)] ? $::env(CTS_DIRECT_PARTITIONS) : {}}] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "CTS_DIRECT_PARTITIONS names $name, which is not an instance"
  }
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {double(abs($pin_x - $port_x) + abs($pin_y - $port_y)) / $dbu}]
  set count [expr {max(1, int(ceil($distance / 60.0)))}]
  $pin disconnect
  set net $port_net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master "clock_direct_${name}_$index"]
    set fraction [expr {($index + 1.0) / ($count + 1.0)}]
    $buffer setLocation [expr {int($port_x + $fraction * ($pin_x - $port_x))}] \
      [expr {int($port_y + $fraction * ($pin_y - $port_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_direct_${name}_${index}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
  utl::info FLW 982 [format "%s fed from the clock port through %d buffers over %.1f um" \
    $name $count $distance]
}
global_connect
detailed_placement

estimate_parasitics -placement
set_propagated_clock [all_clocks]
# The least delay that every branch below a driver needs (a large figure for
# a branch without groups), or -1 when a branch reaches a sink that is not in
# a group of its own.
proc balance_subtree_need {inst deficits} {
  set name [$inst getName]
  if {[dict exists $::balance_memo $name]} {
    return [dict get $::balance_memo $name]
  }
  if {[dict exists $deficits $name]} {
    set need [dict get $deficits $name]
  } else {
    set need 1e9
    set output [balance_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set need -1
    } else {
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm eq $output || ![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set load_output [balance_output $load]
        if {[[$load getMaster] isBlock] || [dict exists $::balance_registers [$load getName]]} {
          set need -1
          break
        }
        if {$load_output eq "NULL" || [$load_output getNet] eq "NULL"} {
          continue
        }
        set need [expr {min($need, [balance_subtree_need $load $deficits])}]
      }
    }
  }
  dict set ::balance_memo $name $need
  return $need
}

set added 0
set isolated 0
set leaves [dict create]
for {set pass 0} {$pass < 30} {incr pass} {
  set groups [balance_groups $insertion]
  set latest -1e9
  set earliest 1e9
  dict for {name group} $groups {
    set arrival [lindex $group 0]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  # the target is the latest group of the unbalanced tree, and stays, so that
  # a cell that adds more than its figure does not move every other group
  if {$pass == 0} {
    set target $latest
    dict for {name group} $groups {
      if {[string match "partition *" $name]} {
        utl::info FLW 980 [format "%s: %.1f ps at its flip-flops' mean before balancing" \
          [lindex $name 1] [lindex $group 0]]
      }
    }
  }
  if {[info exists ::env(CTS_BALANCE_DEBUG)]} {
    dict for {name group} $groups {
      if {[lindex $group 0] > $target + 100} {
        puts [format "balance: pass %d late group {%s} driver %s %.1f" $pass $name [lindex $group 2] [lindex $group 0]]
      }
    }
  }
  utl::info FLW 974 [format "pass %d: %d leaf groups, mean arrivals %.1f to %.1f ps, target %.1f" \
    $pass [dict size $groups] $earliest $latest $target]
  set inserted 0
  set smallest [lindex $delay_cells end 1]
  # first, every group that needs delay and shares its driver gets a buffer of
  # its own, and is measured again in the next pass
  set deficits [dict create]
  dict for {name group} $groups {
    lassign $group arrival sink_iterms driver_name
    set deficit [expr {$target - $arrival}]
    if {$deficit > $tolerance && $deficit >= $smallest} {
      set leaf [balance_isolate $driver_name $sink_iterms]
      if {[$leaf getName] ne $driver_name} {
        incr isolated
        incr inserted
        continue
      }
    }
    dict set deficits $driver_name $deficit
  }
  if {$inserted} {
    estimate_parasitics -placement
    continue
  }
  # Then each delay goes as high in the tree as it can: in front of the
  # highest driver whose every branch needs at least that much, so that a
  # clock gate is delayed with the registers behind it and keeps its enable's
  # timing. A branch that ends in no group (a dummy load) needs nothing.
  set ::balance_memo [dict create]
  set ::balance_registers [dict create]
  foreach cell [all_registers -cells] {
    dict set ::balance_registers [get_full_name $cell] 1
  }
  set done [dict create]
  dict for {leaf_name deficit} $deficits {
    if {$deficit <= $tolerance || $deficit < $smallest} {
      continue
    }
    set node [$block findInst $leaf_name]
    set need $deficit
    while {1} {
      set input [balance_input $node]
      set parent [[$input getNet] getFirstOutput]
      if {$parent eq "NULL" || $parent eq ""} {
        break
      }
      set parent [$parent getInst]
      set parent_need [balance_subtree_need $parent $deficits]
      if {$parent_need < $smallest} {
        break
      }
      set node $parent
      set need $parent_need
    }
    if {[dict exists $done [$node getName]]} {
      continue
    }
    # a node below one that gets a delay this pass waits for the next
    set above 0
    set probe $node
    while {1} {
      set parent [[[balance_input $probe] getNet] getFirstOutput]
      if {$parent eq "NULL" || $parent eq ""} {
        break
      }
      set probe [$parent getInst]
      if {[dict exists $done [$probe getName]]} {
        set above 1
        break
      }
    }
    if {$above} {
      continue
    }
    dict set done [$node getName] $need
  }
  # the delays go in once the whole tree is read, and none below another
  dict for {node_name need} $done {
    set node [$block findInst $node_name]
    set probe $node
    set above 0
    while {1} {
      set parent [[[balance_input $probe] getNet] getFirstOutput]
      if {$parent eq "NULL" || $parent eq ""} {
        break
      }
      set probe [$parent getInst]
      if {[dict exists $done [$probe getName]]} {
        set above 1
        break
      }
    }
    if {$above} {
      continue
    }
    if {[info exists ::env(CTS_BALANCE_DEBUG)]} {
      puts [format "balance: pass %d delay %.1f ps in front of %s" $pass $need $node_name]
    }
    foreach choice $delay_cells {
      lassign $choice cell delay
      if {$need >= $delay} {
        break
      }
    }
    set input [balance_input $node]
    lassign [$node getLocation] x y
    set buffer [insert_buffer -buffer_cell $cell \
      -load_pins [list [balance_sta_pin $input]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_balance -net_name clock_balance_net]
    [[balance_output [sta::sta_to_db_inst $buffer]] getNet] setSigType CLOCK
    incr added
    incr inserted
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
}
if {$inserted} {
  utl::warn FLW 979 "the tree is not balanced after $pass passes"
}
utl::info FLW 976 "$added delay cells and $isolated group buffers balance the tree"
detailed_placement
estimate_parasitics -placement
