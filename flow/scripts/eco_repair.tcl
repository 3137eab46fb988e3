# Placed ECO on the routed database, after the threshold swaps of eco.tcl:
# hold buffers and slew repair where the routed wires differ from the
# estimates that the flow repaired against, then placement of the new cells
# and routing of the nets that they touch. Unchanged cells stay where they are.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(LAYER_PARASITICS_FILE)

set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 970 "the repair ECO needs the final extraction $spef"
}
set ::clock_tree_built 1
read_sdc [string map {.flow.sdc .func.sdc} $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set block [ord::get_db_block]

proc eco_report {label} {
  utl::info FLW 971 [format "ECO %s: worst setup %.1f ps, hold %.1f ps; %d slew, %d capacitance violations" \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report before

# signal nets in the router's last markers are routed again with the ECO's;
# after a first pass the last markers are those of the ECO's own route
set marker_nets [dict create]
set drc_report $::env(REPORTS_DIR)/5_5_eco_drc.rpt
if {![file exists $drc_report]} {
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
}
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  foreach name [regexp -all -inline {net:\S+} [read $stream]] {
    set name [string range $name 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 975 "router marker on $name, which the database does not hold"
    }
    if {![$net isSpecial]} {
      dict set marker_nets $name $net
    }
  }
  close $stream
}
utl::info FLW 976 "ECO: [dict size $marker_nets] signal nets in the router's markers"

# The tree builder hangs dummy loads on the leaf nets that it balances, and
# some of those nets became the clock structure's cluster nets: three of them
# (CKINVDCx11, x14 and x20) on clock_cluster_2_net held its farthest pin at
# 117 ps of clock slew at TT against 60 ps and 500 ps of insertion at SS, the
# engine's latest (top-signoff-4, flat-timing-3). The dummy loads on the nets
# in ECO_CLOCK_LOAD_NETS are removed and the nets routed again.
set removed_loads {}
if {[env_var_exists_and_non_empty ECO_CLOCK_LOAD_NETS]} {
  foreach name $::env(ECO_CLOCK_LOAD_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 978 "ECO: no net $name for the dummy-load removal"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkload* [[$iterm getInst] getName]]} {
        lappend loads [$iterm getInst]
      }
    }
    foreach inst $loads {
      lappend removed_loads "[$inst getName] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
    }
    if {[llength $loads]} {
      dict set marker_nets $name $net
    }
  }
  utl::info FLW 979 "ECO: [llength $removed_loads] dummy loads removed: [join $removed_loads {, }]"
}

# The partitions' timing views give a shorter earliest clock-to-output than
# flat timing of their netlists finds, so paths that they launch are repaired
# against earlier arrivals.
if {[env_var_exists_and_non_empty ECO_PARTITION_EARLY_DERATE]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in {lrc_lane lrc_tracker}} {
      set_timing_derate -early -cell_delay $::env(ECO_PARTITION_EARLY_DERATE) [get_cells [$inst getName]]
    }
  }
}
# The input delays count from the register nearest the mean clock arrival,
# which in flat timing of the whole engine has an earlier clock than at this
# level, so the repair takes the earliest arrival (0 ps in the functional
# constraints) of the inputs in ECO_PORT_HOLD_PORTS (all inputs unless set)
# earlier by a margin.
set port_margin [expr {[info exists ::env(ECO_PORT_HOLD_MARGIN)] ? $::env(ECO_PORT_HOLD_MARGIN) : 0}]
if {$port_margin > 0} {
  set margin_ports [all_inputs -no_clocks]
  if {[env_var_exists_and_non_empty ECO_PORT_HOLD_PORTS]} {
    set margin_ports [get_ports $::env(ECO_PORT_HOLD_PORTS)]
  }
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$port_margin}] $margin_ports
}
if {[env_var_exists_and_non_empty ECO_PARTITION_EARLY_DERATE] || $port_margin > 0} {
  eco_report "against the repair's earlier arrivals"
}

# Clock stages: ECO_CLOCK_STAGES lists partition clock pins, each with a
# number of buffers to put in front of it, of the same kind as the stage that
# drives the pin, where the routed branch reaches the pin earlier than the
# others. A stage already in place (by its name) is not added again, so the
# later passes leave the clock as the first one built it.
set clock_stages {}
if {[env_var_exists_and_non_empty ECO_CLOCK_STAGES]} {
  foreach {pin_name count} $::env(ECO_CLOCK_STAGES) {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      utl::error FLW 980 "ECO: no clock pin $pin_name for a clock stage"
    }
    # the buffer's name is the stage's with a number that the tool appends
    set stem eco_clock_[string map {/ _} $pin_name]
    set built 0
    foreach inst [$block getInsts] {
      if {[string match ${stem}_* [$inst getName]]} {
        incr built
      }
    }
    for {set stage $built} {$stage < $count} {incr stage} {
      lappend clock_stages [list $pin_name ${stem}_${stage}_]
    }
  }
}

# nothing to do leaves the routed database as it is
if {[sta::worst_slack_cmd min] * 1e12 >= $hold_margin && [sta::max_slew_violation_count] == 0
    && [sta::max_capacitance_violation_count] == 0 && [dict size $marker_nets] == 0
    && ![llength $clock_stages]} {
  utl::info FLW 974 "ECO: no hold, slew or capacitance repair needed"
  exit
}

# state before the edits
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# each clock stage goes between the pin and its driver, beside the driver
foreach item $clock_stages {
  lassign $item pin_name name
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 981 "ECO: the clock net [$net getName] of $pin_name has no driver"
  }
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  lassign [$driver_inst getLocation] x y
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
  set stage [[[sta::sta_to_db_pin [get_pins $pin_name]] getNet] getFirstOutput]
  if {$stage eq "NULL" || ![string match $name* [[$stage getInst] getName]]} {
    utl::error FLW 982 "ECO: the clock stage $name was not inserted"
  }
  set stage [$stage getInst]
  set name [$stage getName]
  [[$stage findITerm Y] getNet] setSigType CLOCK
  utl::info FLW 983 "ECO: clock stage $name ($master) in front of $pin_name, after [$driver_inst getName]"
}
if {[llength $clock_stages]} {
  eco_report "after the clock stages"
}

repair_design -slew_margin $slew_margin

repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
# hold buffers can drive what the slew repair left at its limit. The estimate
# from the incremental global route of a net that the hold repair has just
# split can fail (RSZ-0074 in the top's second pass of top-signoff-4's build);
# the slew of such a net is then read on the next pass's extraction.
if {[catch {repair_design -slew_margin $slew_margin} message]} {
  utl::warn FLW 977 "ECO: slew repair after the hold repair stopped ($message); the next pass reads it again"
}
eco_report "after repair"

# new and resized cells are placed; the others stay locked
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
# a level without its own setting places with the tool's defaults
set dp_args {}
if {[info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
  set dp_args $::env(DETAIL_PLACEMENT_ARGS)
}
detailed_placement {*}$dp_args
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell is routed again. The router
# computes pin access again beside such a cell, and a pin there whose old wire
# no longer fits stopped the base tracker's first ECO route 22 minutes in
# (DRT-1231 on a flip-flop's SE pin beside a new slew buffer, a net that the
# ECO had not touched), so the nets of every cell within a margin of an edited
# cell are routed again as well.
set near_x [ord::microns_to_dbu [expr {[info exists ::env(ECO_NEIGHBOUR_MARGIN)] ? $::env(ECO_NEIGHBOUR_MARGIN) : 1.0}]]
set near_y [ord::microns_to_dbu 0.3]
set band_height [ord::microns_to_dbu 2.0]
set edited_boxes [dict create]
set dirty [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] $net
    }
  }
  set box [$inst getBBox]
  set edited [list [expr {[$box xMin] - $near_x}] [expr {[$box yMin] - $near_y}] \
    [expr {[$box xMax] + $near_x}] [expr {[$box yMax] + $near_y}]]
  # boxes by bands of height, so that each cell is compared with few
  for {set band [expr {[lindex $edited 1] / $band_height}]} \
    {$band <= [lindex $edited 3] / $band_height} {incr band} {
    dict lappend edited_boxes $band $edited
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 972 "ECO removed $name"
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set candidates {}
  for {set band [expr {[$box yMin] / $band_height}]} {$band <= [$box yMax] / $band_height} {incr band} {
    if {[dict exists $edited_boxes $band]} {
      lappend candidates {*}[dict get $edited_boxes $band]
    }
  }
  foreach edited $candidates {
    lassign $edited x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $dirty [$net getName]]} {
          dict set dirty [$net getName] $net
          incr neighbours
        }
      }
      break
    }
  }
}
utl::info FLW 984 "ECO: $neighbours nets of cells beside the edited ones routed again"
dict for {name net} $marker_nets {
  dict set dirty $name $net
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 973 "ECO: $added cells added, $changed resized or moved, [dict size $dirty] nets to route again"

global_route -end_incremental
# ECO_DRT_ARGS adds the router's options of a level's ECO route
set drt_args {}
if {[env_var_exists_and_non_empty ECO_DRT_ARGS]} {
  set drt_args $::env(ECO_DRT_ARGS)
}
# A pin that the router finds without an access point (DRT-1231) lies beside
# wires that the ECO kept, away from the edited cells. The nets of every cell
# within 3 um of that pin are routed again, up to twice.
set access_margin [ord::microns_to_dbu 3.0]
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1 {*}$drt_args
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 2 || ![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $route_log -> pin_inst]} {
    error $message
  }
  set inst [$block findInst $pin_inst]
  if {$inst eq "NULL"} {
    error $message
  }
  set pin_box [$inst getBBox]
  set x0 [expr {[$pin_box xMin] - $access_margin}]
  set y0 [expr {[$pin_box yMin] - $access_margin}]
  set x1 [expr {[$pin_box xMax] + $access_margin}]
  set y1 [expr {[$pin_box yMax] + $access_margin}]
  set freed 0
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  utl::info FLW 1012 "ECO: no access point on a pin of $pin_inst, $freed nets within 3 um routed again"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
