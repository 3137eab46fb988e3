# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the supply pins on M6 for the top's M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros: M5 straps across their M4 supply pins, every MACRO_STRAP_PITCH um
# (1.08 unless set). The macro grid's halo (PDN_MACRO_HALO, else the rows'
# halo) may stand inside the rows' halo, so that the core's M5 straps reach
# past the last row's rails and give them vias.
set macro_pitch 1.08
if {[info exists ::env(MACRO_STRAP_PITCH)] && $::env(MACRO_STRAP_PITCH) ne ""} {
  set macro_pitch $::env(MACRO_STRAP_PITCH)
}
set macro_halo $::env(MACRO_ROWS_HALO_X)
if {[info exists ::env(PDN_MACRO_HALO)] && $::env(PDN_MACRO_HALO) ne ""} {
  set macro_halo $::env(PDN_MACRO_HALO)
}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
  -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_pitch \
  -offset [expr {$macro_pitch / 2}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
