# Supply grid of a routed database built again from PDN_TCL. Only the straps
# above the signal layers may change, and the top routing layer's straps, which
# pdngen trims to their last crossing, may change in length where no signal
# wire comes near. Any other difference stops the stage.

if {![info exists ::env(ECO_PDN)] || $::env(ECO_PDN) ne "1"} {
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set signal_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend signal_layers [$layer getName]
    if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
      break
    }
  }
}

proc supply_shapes {block signal_layers} {
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer [[$via getTopLayer] getName]
          set shape [list $net_name via [[$via getBottomLayer] getName] $layer {*}[$box getViaXY]]
        } else {
          set layer [[$box getTechLayer] getName]
          set shape [list $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {$layer in $signal_layers} {
          lappend shapes $shape
        }
      }
    }
  }
  return [lsort $shapes]
}

set top_layer $::env(MAX_ROUTING_LAYER)
set lower_layers [lrange $signal_layers 0 end-1]
set before [supply_shapes $block $signal_layers]
pdngen -ripup
source $::env(PDN_TCL)
pdngen
if {[env_var_exists_and_non_empty POST_PDN_TCL]} {
  source $::env(POST_PDN_TCL)
}
set after [supply_shapes $block $signal_layers]

# below the top routing layer nothing may change
proc below {shapes layers} {
  set kept {}
  foreach shape $shapes {
    if {[lindex $shape 1] in $layers || ([lindex $shape 1] eq "via" && [lindex $shape 3] in $layers)} {
      lappend kept $shape
    }
  }
  return $kept
}
if {[below $before $lower_layers] ne [below $after $lower_layers]} {
  utl::error FLW 980 "the grid changed below $top_layer"
}

# new straps on the top routing layer keep the wide-metal spacing to its signal wires
set changed {}
foreach shape $after {
  if {[lindex $shape 1] eq $top_layer && [lsearch -exact -sorted $before $shape] < 0} {
    lappend changed [lrange $shape 2 5]
  }
}
set def [file join $::env(RESULTS_DIR) 5_6_eco_pdn.def]
write_def $def
set stream [open $def]
set in_nets 0
set segments {}
while {[gets $stream line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { break }
  if {$in_nets && [regexp "$top_layer \\( (\\d+) (\\d+) \\) \\( (\\S+) (\\S+)" $line -> x0 y0 x1 y1]} {
    if {$x1 eq "*"} { set x1 $x0 }
    if {$y1 eq "*"} { set y1 $y0 }
    lappend segments [list $x0 $y0 $x1 $y1]
  }
}
close $stream
file delete $def
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round((0.016 + 0.072) * $dbu)}]
foreach strap $changed {
  lassign $strap sx0 sy0 sx1 sy1
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    if {min($x0, $x1) - $reach < $sx1 && max($x0, $x1) + $reach > $sx0
        && min($y0, $y1) - $reach < $sy1 && max($y0, $y1) + $reach > $sy0} {
      utl::error FLW 982 "a changed $top_layer strap at $strap comes within spacing of a signal wire at $segment"
    }
  }
}
utl::info FLW 981 "grid built again: shapes below $top_layer unchanged, [llength $changed] $top_layer straps changed, clear of [llength $segments] signal segments on $top_layer"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
