# Slew and sink skew of named clock nets at TT, on one sign-off run's netlist,
# TT parasitics and the constraints that the run wrote for that corner
source flow/lib/kit.tcl
set run $::env(RUN)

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
foreach lib [kit_libs typical {L SL}] {
  read_liberty [need $lib]
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty [need [kit_macro_lib $macro]]
}
read_liberty [need $::env(SLICE_LIB)]
set_cmd_units -time ps
read_verilog [need $run/layout/final.v]
link_design kernite_pca
read_spef [need $run/parasitics/TT.spef]
read_sdc [need $run/timing/func/TT/effective.sdc]

set handle [open [need $::env(NETS)]]
set names [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]
close $handle
if {[llength $names] == 0} {
  fail "no clock nets in $::env(NETS)"
}
foreach name $names {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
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
