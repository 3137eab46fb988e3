# The builder draws a tree of its own below every clock gate. In the tracker,
# whose gates drive 4 to 49 registers each after cts_clone_gates.tcl, that
# made 2,560 of its 2,800 buffers and dummy loads, three buffers for most
# gates. Each gate that drives only such a tree drives its registers itself,
# and the tree goes. CTS_GATE_DIRECT pairs a largest register count with the
# gate cell for it, so that small and large groups come out alike. A gate with
# more registers than the last count keeps its tree.
#
# The builder's register tree (clk_regs), which it had delayed to match the
# deeper gated branches, then gives up as many of the delay buffers in front
# of it as bring it back to the mean of the rest.

set block [ord::get_db_block]
set gate_sizes {}
foreach {count cell} $::env(CTS_GATE_DIRECT) {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 944 "no cell $cell for CTS_GATE_DIRECT"
  }
  lappend gate_sizes [list $count $master]
}
set sink_limit [lindex $gate_sizes end 0]

# Driven straight from the gate, groups of 16 spanning 40 to 55 um came to
# 97 ps of clock slew at TT against 60 (tracker-route-15). With
# CTS_GATE_BUFFER each gate drives one such buffer at its registers' centre.
set leaf_master NULL
set leaf_index 0
if {[env_var_exists_and_non_empty CTS_GATE_BUFFER]} {
  set leaf_master [[ord::get_db] findMaster $::env(CTS_GATE_BUFFER)]
  if {$leaf_master eq "NULL"} {
    utl::error FLW 945 "no cell $::env(CTS_GATE_BUFFER) for CTS_GATE_BUFFER"
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the builder's buffers and its dummy loads, which drive nothing
proc is_tree_buffer {inst} {
  return [expr {([string match BUF* [[$inst getMaster] getName]] && [string match clkbuf* [$inst getName]])
    || [string match clkload* [$inst getName]]}]
}

# buffers and register clock pins below a gate, or nothing when anything else hangs there
proc gated_tree {net} {
  set buffers {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend buffers $inst
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
                && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        return {}
      }
    }
  }
  return [list $buffers $sinks]
}

set direct 0
set removed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set tree [gated_tree $gated]
  if {![llength $tree]} {
    continue
  }
  lassign $tree buffers sinks
  if {![llength $buffers] || [llength $sinks] > $sink_limit} {
    continue
  }
  set leaf_net $gated
  if {$leaf_master ne "NULL"} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set name "gate_leaf_[incr leaf_index]"
    set leaf [odb::dbInst_create $block $leaf_master $name]
    set leaf_net [odb::dbNet_create $block "${name}_clk"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $gated
    [output_iterm $leaf] connect $leaf_net
    $leaf setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $leaf setPlacementStatus PLACED
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  foreach buffer $buffers {
    set output [[output_iterm $buffer] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  foreach size $gate_sizes {
    if {[llength $sinks] <= [lindex $size 0]} {
      $gate swapMaster [lindex $size 1]
      break
    }
  }
  incr direct
}
utl::info FLW 940 "$direct clock gates drive their registers directly or through one buffer ($leaf_index), $removed tree buffers removed"

# the chain of single buffers in front of the register tree
set regs_net [$block findNet clk_regs]
if {$regs_net eq "NULL"} {
  utl::error FLW 941 "no net clk_regs: the builder did not split the register tree"
}
set chain {}
set net $regs_net
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  set loads 0
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1 || [$input getFirstOutput] eq "NULL"} {
    break
  }
  lappend chain $inst
  set net $input
}

# mean late arrivals at SS of the registers behind clk_regs and of the others
proc clock_means {regs_net} {
  set gated {}
  set ungated {}
  set regs_pins [dict create]
  set nets [list $regs_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        dict set regs_pins $iterm 1
      }
    }
  }
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    if {[dict exists $regs_pins [sta::sta_to_db_pin $pin]]} {
      lappend ungated $arrival
    } else {
      lappend gated $arrival
    }
  }
  set mean_gated [expr {[tcl::mathop::+ {*}$gated] / double([llength $gated])}]
  set mean_ungated [expr {[tcl::mathop::+ {*}$ungated] / double([llength $ungated])}]
  return [list $mean_gated $mean_ungated [llength $gated] [llength $ungated]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [clock_means $regs_net] mean_gated mean_ungated count_gated count_ungated
set delays {}
foreach inst $chain {
  set name [$inst getName]
  lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise]
    - [get_property [get_pins $name/A] arrival_max_rise]}]
}
set stage_delay [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / double([llength $delays]) : 0}]
utl::info FLW 942 [format "registers behind clk_regs %d at %.1f ps, the others %d at %.1f ps; %d buffers of %.1f ps in front of clk_regs" \
  $count_ungated $mean_ungated $count_gated $mean_gated [llength $chain] $stage_delay]

# the register tree gives up buffers from the top of its chain
set count 0
if {$stage_delay > 0} {
  set count [expr {int(round(($mean_ungated - $mean_gated) / $stage_delay))}]
}
set count [expr {min($count, [llength $chain] - 1)}]
for {set index 0} {$index < $count} {incr index} {
  set inst [lindex $chain end-$index]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -placement
lassign [clock_means [$block findNet clk_regs]] mean_gated mean_ungated
utl::info FLW 943 [format "%d buffers removed in front of clk_regs; behind it %.1f ps, the others %.1f ps" \
  [expr {max($count, 0)}] $mean_ungated $mean_gated]
global_connect
