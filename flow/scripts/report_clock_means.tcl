source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

# A routed database is extracted; a placed one has estimates only.
if {[env_var_equals REPORT_PARASITICS placement]} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(OBJECTS_DIR) clock_means.spef]
  write_spef $spef
  read_spef $spef
}
sta::find_timing

source [file join [file dirname [info script]] clock_arrival.tcl]

# a partition's mean insertion from its view next to its Liberty
proc view_insertion {master scene} {
  set file_name [file join [file dirname [lindex $::env(ADDITIONAL_LIBS) 0]] ${master}_$scene.insertion]
  if {![file exists $file_name]} {
    utl::error FLW 1006 "$file_name is missing; write the views again"
  }
  set file [open $file_name]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[lindex $line 0] eq "mean"} {
      return [lindex $line 1]
    }
  }
  utl::error FLW 1007 "$file_name gives no mean"
}

set block [ord::get_db_block]
foreach scene {slow fast} {
  # the top's own registers
  set sum 0.0
  set count 0
  set earliest ""
  set latest ""
  foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [pin_clock_arrival $pin $scene]
    set sum [expr {$sum + $arrival}]
    incr count
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$count == 0} {
    utl::error FLW 1008 "no register clock pins at the top"
  }
  set means [list [list top [expr {$sum / $count}]]]
  utl::info FLW 1009 [format "%s: top registers %d, mean %.1f ps (%.1f to %.1f)" \
    $scene $count [expr {$sum / $count}] $earliest $latest]

  # each partition: its pin's arrival and its view's insertion
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {lrc_lane lrc_tracker}} {
      continue
    }
    set arrival [pin_clock_arrival [get_pins [$inst getName]/clk] $scene]
    set insertion [view_insertion $master $scene]
    lappend means [list [$inst getName] [expr {$arrival + $insertion}]]
    utl::info FLW 1010 [format "%s: %s pin %.1f ps + view %.1f ps = %.1f ps" \
      $scene [$inst getName] $arrival $insertion [expr {$arrival + $insertion}]]
  }

  set values [lmap item $means {lindex $item 1}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  utl::info FLW 1011 [format "%s: instance means spread %.1f ps, middle %.1f ps" \
    $scene [expr {$high - $low}] [expr {($low + $high) / 2}]]
}
