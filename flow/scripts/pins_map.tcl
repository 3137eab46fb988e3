# Every signal pin goes where the level's pin map puts it, so a rebuild of
# either revision keeps the base's pins. A pin keeps its place along its edge,
# and an east or north pin sits on the die's edge, so that a die set again
# from a new netlist keeps its pins in order until the maps are written again
# from the top's floorplan (scripts/pin_maps.py).
set map [file join [file dirname [info script]] .. pins $::env(DESIGN_NAME).pins]
set die [[ord::get_db_block] getDieArea]
set die_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_east [expr {double([$die xMax]) / $die_dbu}]
set die_north [expr {double([$die yMax]) / $die_dbu}]
set file [open $map]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] ne "pin"} {
    continue
  }
  lassign $line - name layer edge track order x1 y1 x2 y2
  if {$edge eq "east"} {
    set x1 [expr {$x1 + $die_east - $x2}]
    set x2 $die_east
  } elseif {$edge eq "north"} {
    set y1 [expr {$y1 + $die_north - $y2}]
    set y2 $die_north
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
close $file
