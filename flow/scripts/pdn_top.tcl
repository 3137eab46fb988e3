add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rows of the columns, the spine and the channels, with the supply pins on the
# M9 straps that the controller's grid feeds
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08

# straps over the whole die: M7 north-south, M8 east-west, M9 north-south, fed by the
# controller's feed points, which stand every 40 um on each net
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# M8 and M9 at the widest that the kit's width rules allow (2 um), M9 straps
# every 4 um, alternating; flat analysis read 5.0% VDD drop with one 3.2 um M9
# strap a net every 40 um and 1.6 um M8. The deck flags M9 only over 4 um, but
# the rule text of M9.W.5 stops at 2 um, so the straps keep to it with their
# centres where the feed points stand.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 5.5

# The feed points of both nets stand in rows 40 um apart, centred on the die.
# M8 pairs a ground and a supply strap six times every 40 um, with a ground
# strap centred on each feed row. The feed-row step splits that strap between
# the nets, so that every feed stands over an M8 strap of its own net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set rows [expr {int($die_height / 40)}]
set first_row [expr {$die_height / 2 - ($rows - 1) * 20.0}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.667 \
  -offset [format %.3f [expr {fmod($first_row - $core_bottom, 40.0 / 6)}]] -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays above M6 stand closer than the deck allows, so their cut
# pitch is set here
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: M7 straps counted from each instance's own edge, so that every copy
# is fed at the same points of its M6 supply pins, whatever its place and mirror.
# The sign-off's abstract model puts a partition's whole current at the middle
# of each supply pin, so a VDD and a VSS strap stand either side of it, and the
# regular straps, one of each net every 5.4 um, keep clear of that pair.
proc pin_middle {cell} {
  set master [[ord::get_db] findMaster $cell]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left {}
  set right {}
  foreach pin [[$master findMTerm VDD] getMPins] {
    foreach box [$pin getGeometry] {
      lappend left [$box xMin]
      lappend right [$box xMax]
    }
  }
  expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2.0 / $dbu}
}

foreach cell {lrc_lane lrc_tracker} {
  set middle [pin_middle $cell]
  define_pdn_grid -name $cell -macro -cells $cell -voltage_domains CORE
  add_pdn_stripe -grid $cell -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 \
    -offset [expr {fmod($middle + 1.35, 5.4)}]
  add_pdn_stripe -grid $cell -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 \
    -offset [expr {$middle - 0.32}] -starts_with POWER -number_of_straps 1
  add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $cell -layers {M7 M8} -cut_pitch {0.078 0.078}
}
