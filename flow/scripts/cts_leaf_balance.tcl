# The builder balances the clock gates' trees against the register tree by
# their means, so whole leaf groups come out early: in the tracker's tree 280
# flip-flops sat 20 to 40 ps before the rest (tracker-cts-3). Each leaf group
# whose mean arrival at SS lies more than half a stage before the mean of all
# clock pins gets stages of the tree's own buffer in front of its leaf driver,
# and a second pass corrects with the stage delay that the first one measured.

set block [ord::get_db_block]
set ::stage_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

proc clock_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# late arrivals at the clock pins by the instance that drives them
proc leaf_groups {} {
  set groups [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] $arrival
  }
  return $groups
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set ::stage_index 0
proc add_stages {inst count} {
  set block [ord::get_db_block]
  set input [clock_input_of $inst]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  set added {}
  for {set index 0} {$index < $count} {incr index} {
    set name "leaf_stage_[incr ::stage_index]"
    set stage [odb::dbInst_create $block $::stage_master $name]
    set output [odb::dbNet_create $block "${name}_clk"]
    $output setSigType CLOCK
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $output
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    lappend added $stage
    set net $output
  }
  $input disconnect
  $input connect $net
  return $added
}

# The memories' clock gates are LVT cells of the smallest drive, behind which
# the memories came 19 ps before every flip-flop at FF and among them at SS.
# The SLVT gate of CTS_MACRO_GATE scales with the corners as the tree's
# buffers do, and its group then gets stages like any other. The gate of the
# input ports' registers gets it too: behind the LVT gate they came 21 ps
# before the mean at SS and 44 ps after it at FF, and hold cells on the
# ports for FF then cost setup at SS (tracker-route-12).
proc port_fed {iterm} {
  set data [[$iterm getInst] findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  set net [$data getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  set input [[[$driver getInst] findITerm A] getNet]
  return [expr {$input ne "NULL" && [llength [$input getBTerms]]}]
}

# clock pins of registers and macros below a gate, through the tree's buffers
proc gated_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set macro_gate [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)]
set port_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  foreach iterm [gated_sinks $gated] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      $inst swapMaster $macro_gate
      break
    }
    if {[$master isSequential] && [port_fed $iterm]} {
      $inst swapMaster $macro_gate
      incr port_gates
      break
    }
  }
}
utl::info FLW 959 "$port_gates clock gates of input-port registers on $::env(CTS_MACRO_GATE)"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [leaf_groups]
set all {}
dict for {driver arrivals} $groups {
  lappend all {*}$arrivals
}
set target [mean_of $all]
utl::info FLW 957 [format "leaf groups: %d, clock pins %.1f to %.1f ps, mean %.1f" \
  [dict size $groups] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $target]

# first pass with an assumed stage delay, second with the measured one
set stage_delay $::env(CTS_LEAF_STAGE_PS)
foreach pass {1 2} {
  set stages {}
  set padded 0
  dict for {driver arrivals} $groups {
    set count [expr {int(round(($target - [mean_of $arrivals]) / $stage_delay))}]
    if {$count > 0} {
      lappend stages {*}[add_stages [$block findInst $driver] $count]
      incr padded
    }
  }
  estimate_parasitics -placement
  set delays {}
  foreach stage $stages {
    set name [$stage getName]
    lappend delays [expr {[get_property [get_pins $name/Y] arrival_max_rise]
      - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  if {[llength $delays]} {
    set stage_delay [mean_of $delays]
  }
  set groups [leaf_groups]
  set all {}
  dict for {driver arrivals} $groups {
    lappend all {*}$arrivals
  }
  utl::info FLW 958 [format "pass %d: %d stages before %d leaf groups, %.1f ps a stage; clock pins %.1f to %.1f ps" \
    $pass [llength $stages] $padded $stage_delay [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}
global_connect
