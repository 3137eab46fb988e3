# Before detailed routing: slew repair again on the global route's parasitics,
# with DRT_SLEW_MARGIN percent in hand. The flow's repair after global routing
# fixes slew first and setup after it, and the setup moves (unbuffering,
# resizing) can leave a net at the limit: in tracker-route-8 the enable net of
# slot row 16's arrival clock gates, which fans out to the gate and its five
# copies, read 320.5 ps on the global route and 368 ps once routed and
# extracted. A repair after routing places cells, and the detailed route that
# it then needs costs as much as the first one on the tracker, so the slew is
# repaired here, where only the global route changes.

set margin $::env(DRT_SLEW_MARGIN)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
utl::info FLW 980 [format "before detailed routing: %d slew, %d capacitance violations, worst setup %.1f ps, hold %.1f ps" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

global_route -start_incremental
repair_design -slew_margin $margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 981 [format "after the repair with %s%% in hand: %d slew, %d capacitance violations, worst setup %.1f ps, hold %.1f ps" \
  $margin [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
check_placement
