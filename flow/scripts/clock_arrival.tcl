# latest rising clock arrival at a pin in one scene, in ps
proc pin_clock_arrival {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] eq $scene && [string match {*(clock prop)*} $tag]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  if {$arrival eq ""} {
    utl::error FLW 984 "[get_full_name $pin] has no propagated clock arrival in $scene"
  }
  return $arrival
}
