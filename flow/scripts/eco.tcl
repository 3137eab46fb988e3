# ECO on the routed database (5_route.odb): the last setup misses are closed by
# swapping cells on the failing paths to a faster threshold voltage. The kit's
# LVT, RVT and SLVT cells share their layout but for the implant, so the
# placement and every route stay as they are, and finishing (fill, extraction,
# GDS) runs again on the result. The database before the ECO is kept as
# 5_route.pre_eco.odb, and a second run starts from it again.

source $::env(SCRIPTS_DIR)/load.tcl
set routed $::env(RESULTS_DIR)/5_route.odb
set pre_eco $::env(RESULTS_DIR)/5_route.pre_eco.odb
if {![file exists $pre_eco]} {
  # the first ECO on this route (the route stage deletes every 5_*.odb)
  file copy -force $routed $pre_eco
}
file copy -force $pre_eco $routed
# markers of an earlier ECO run's route
file delete -force $::env(REPORTS_DIR)/5_5_eco_drc.rpt
load_design 5_route.odb 5_route.sdc
source $::env(LAYER_PARASITICS_FILE)

# Timing as the final report reads it: the functional constraints against the
# built tree (the port budgets count from its mean arrival), with the final
# extraction (6_final.spef) at every corner. A threshold swap changes no wire,
# so that extraction serves the ECO. Extracting here instead would reorder the
# database's wires (OpenRCX), which the GDS merge then joined and dropped.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 966 "the ECO needs the final extraction $spef"
}
set ::clock_tree_built 1
read_sdc [string map {.flow.sdc .func.sdc} $::env(SDC_FILE)]
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
utl::info FLW 960 [format "ECO: worst setup %.1f ps, hold %.1f ps before" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# repair_timing -sequence vt_swap crashed here (signal 11) with the extracted
# parasitics loaded, so the swap is done directly: each cell on a path under
# the margin moves one step faster (RVT to LVT, LVT to SLVT), a pass at a time,
# until no path is under the margin or no cell on them can move.
set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
proc eco_faster {master_name} {
  if {[regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} faster]} {
    return $faster
  }
  if {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} faster]} {
    return $faster
  }
  return ""
}
for {set pass 0} {$pass < 10} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $margin]
  if {![llength $ends]} {
    break
  }
  set moved 0
  set seen [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [[$inst getMaster] getName]
      if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]
          || [regexp {^(DFF|SDF|ICG|TAP|FILL|DECAP)} $master]} {
        continue
      }
      set faster [eco_faster $master]
      if {$faster eq ""} {
        continue
      }
      set faster_master [[ord::get_db] findMaster $faster]
      if {$faster_master eq "NULL" || [lsearch -exact $::env(DONT_USE_CELLS) $faster] >= 0} {
        continue
      }
      if {[$inst swapMaster $faster_master]} {
        incr moved
      }
    }
  }
  utl::info FLW 967 [format "ECO pass %d: %d paths under %.0f ps, %d cells one step faster, worst setup %.1f ps" \
    $pass [llength $ends] $margin $moved [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {!$moved} {
    break
  }
}

# every change must be a swap within one footprint
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 961 "ECO added $name, which the routes do not serve"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {![string equal $old $new]} {
    set old_width [[[ord::get_db] findMaster $old] getWidth]
    set new_width [[$inst getMaster] getWidth]
    regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base
    regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_base
    if {$old_width != $new_width || ![string equal $old_base $new_base]} {
      utl::error FLW 962 "ECO changed $name from {$old} ($old_width) to {$new} ($new_width), not a threshold swap"
    }
    utl::info FLW 963 "ECO: $name $old -> $new"
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 964 "ECO removed instances"
}
utl::info FLW 965 [format "ECO: %d cells swapped; worst setup %.1f ps, hold %.1f ps after" \
  $swapped [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
# A net that shares its name with an instance stops Verilog readers (a wire and
# a cell of one name); such nets get a suffix. Earlier clock-tree scripts named
# their buffers and nets alike.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
utl::info FLW 968 "ECO: $renamed nets renamed apart from the instances of the same name"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
