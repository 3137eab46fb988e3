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
    -buffer_name clock_group -net_name clock_group]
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

# The partitions named in CTS_DIRECT_PARTITIONS (the tracker, whose own tree is
# the longest and which stands next to the clock port) leave the built tree and
# are fed from the port through a chain of their own, one buffer for every
# 60 um or part of it; the rest of the tree is then delayed to match them.
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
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
    set net [odb::dbNet_create $block "clock_direct_${name}_$index"]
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
  utl::info FLW 974 [format "pass %d: %d leaf groups, mean arrivals %.1f to %.1f ps, target %.1f" \
    $pass [dict size $groups] $earliest $latest $target]
  set inserted 0
  dict for {name group} $groups {
    lassign $group arrival sink_iterms driver_name
    set deficit [expr {$target - $arrival}]
    set smallest [lindex $delay_cells end 1]
    if {$deficit <= $tolerance || $deficit < $smallest} {
      continue
    }
    # a group that gets a buffer of its own is measured again before its delay
    if {[info exists ::env(CTS_BALANCE_DEBUG)]} {
      puts [format "balance: pass %d group {%s} driver %s arrival %.1f deficit %.1f" \
        $pass $name $driver_name $arrival $deficit]
    }
    set leaf [balance_isolate $driver_name $sink_iterms]
    if {[$leaf getName] ne $driver_name} {
      incr isolated
      incr inserted
      continue
    }
    set input [balance_input $leaf]
    foreach choice $delay_cells {
      lassign $choice cell delay
      if {$deficit >= $delay} {
        break
      }
    }
    lassign [$leaf getLocation] x y
    set buffer [insert_buffer -buffer_cell $cell \
      -load_pins [list [balance_sta_pin $input]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_balance -net_name clock_balance]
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
