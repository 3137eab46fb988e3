# Fails on a constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or an unconnected supply in the placed database (CHECK_STAGE), with the
# constraints of one mode (CHECK_SDC).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

set failures {}
set sdc [file tail $::env(CHECK_SDC)]

# constraints; the body runs in a scope of its own and returns its last result
set result [with_output_to_variable messages {
  read_sdc $::env(CHECK_SDC)
  set read ok
}]
if {$result ne "ok"} {
  lappend failures "$sdc: $result"
}
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
    lappend failures "$sdc: $line"
  }
}

# check_setup returns 1 when it finds nothing
set setup_clean [with_output_to_variable setup {
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
}]
if {$setup_clean ne "1" || [string trim $setup] ne ""} {
  lappend failures "$sdc: check_setup\n$setup"
}

# unconstrained endpoints, in every mode
# A report that lists no endpoint but is not clean fails whole, so that a change
# of its format cannot pass.
set endpoints_clean [with_output_to_variable endpoints {
  check_setup -verbose -unconstrained_endpoints
}]
set listed 0
foreach line [split $endpoints \n] {
  if {[regexp {^  (\S+)$} $line -> pin_name]} {
    lappend failures "$sdc: unconstrained endpoint $pin_name"
    incr listed
  }
}
if {!$listed && ($endpoints_clean ne "1" || [string trim $endpoints] ne "")} {
  lappend failures "$sdc: check_setup -unconstrained_endpoints\n$endpoints"
}

# macros: placed, fixed, inside the core, on the grid and clear of each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supplies: every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend failures "check_power_grid [$net getName]: $message"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 941 "[llength $failures] checks failed on $::env(CHECK_STAGE) with $sdc"
}
utl::info FLW 942 "$::env(CHECK_STAGE) with $sdc: constraints, macros and supplies are clean"
