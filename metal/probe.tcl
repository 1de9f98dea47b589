# Slew and sink skew of named clock nets, and the slack of named paths, at one
# corner of a sign-off run: its netlist, its parasitics and the constraints
# that it wrote for that corner and the functional mode
source flow/lib/kit.tcl
set run $::env(RUN)
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  return $path
}

suppress_msg 1212
foreach lib [kit_libs $corner {L SL}] {
  read_liberty [need $lib]
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty [need [kit_macro_lib $macro]]
}
read_liberty [need $::env(SLICE_LIB)]
read_verilog [need $run/layout/final.v]
link_design kernite_pca
read_spef [need $run/parasitics/$tag.spef]

# The constraints that sign-off writes give times in ns, the kit's views in ps.
set_cmd_units -time ns
read_sdc [need $run/timing/func/$tag/effective.sdc]
set_cmd_units -time ps

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# CLOCK NETS
set names {}
if {[info exists ::env(NETS)]} {
  set handle [open [need $::env(NETS)]]
  set names [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]
  close $handle
  if {[llength $names] == 0} {
    fail "no clock nets in $::env(NETS)"
  }
}
foreach name $names {
  set net [get_nets -quiet [escaped $name]]
  if {$net eq ""} {
    fail "no net $name in $run/layout/final.v"
  }
  set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $sinks] == 0} {
    fail "$name has no sink"
  }
  set slew 0
  set early ""
  set late ""
  foreach sink $sinks {
    set value [get_property $sink slew_max]
    set arrival [get_property $sink arrival_max_rise]
    if {![string is double -strict $value] || ![string is double -strict $arrival]} {
      fail "no slew or arrival at [get_full_name $sink]"
    }
    set slew [expr {max($slew, $value)}]
    set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
    set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
  }
  puts [format "clock: %s %d sinks, slew %.1f ps, arrival %.1f to %.1f ps, skew %.1f ps" $name [llength $sinks] \
    $slew $early $late [expr {$late - $early}]]
}

# PATHS
# PATHS holds pairs of a start (port or pin) and an end pin; setup is read at
# the slow corner and hold at the fast one.
set side [expr {$corner eq "fast" ? "min" : "max"}]
foreach {from to} [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : {}}] {
  set start [get_ports -quiet [escaped $from]]
  if {$start eq ""} {
    set start [get_pins -quiet [escaped $from]]
  }
  set end [get_pins -quiet [escaped $to]]
  if {$start eq "" || $end eq ""} {
    fail "no start $from or end $to"
  }
  set path [find_timing_paths -from $start -to $end -path_delay $side]
  if {[llength $path] == 0} {
    fail "no path from $from to $to"
  }
  puts [format "path: %s -> %s at %s: slack %.1f ps" $from $to $corner [get_property [lindex $path 0] slack]]
}
