set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(OUT)
source flow/lib/kit.tcl

proc fail {message} {
  puts "endpoint_slack: $message"
  puts "endpoint_slack: FAILED"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  return $path
}

set started [clock milliseconds]
file mkdir [file dirname $out]
file delete $out

switch $level {
  pca_slice - pca_slice_reduced {
    set design pca_slice
  }
  kernite_pca - kernite_pca_reduced {
    set design kernite_pca
  }
  default {
    fail "unknown level $level"
  }
}

# Setup is compared at the slow corner and hold at the fast one.
set checks {slow {setup max} fast {hold min}}
if {![dict exists $checks $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $checks $corner] check side

# LIBRARIES
# The kit's clock gates give one falling GCLK arc the condition ENA + !ENA * SE.
# With SE held high in shift mode that condition always holds, and OpenSTA then
# disables the gate's default arc, so no rising edge reaches the registers
# behind a gate. The SEQ views are read from copies without that condition.
proc read_mended_liberty {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    fail "$lib has no clock gate arc with the shift condition"
  }
  set copy [file rootname $::out].[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
  file delete $copy
}

suppress_msg 1212
foreach lib [kit_libs $corner {L SL}] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    read_mended_liberty [need $lib]
  } else {
    read_liberty [need $lib]
  }
}

# The fakeram views are typical only and stand in at both corners.
set macros {fakeram_256x64 fakeram7_256x32}
foreach macro $macros {
  read_liberty [need [kit_macro_lib $macro]]
}
if {$design eq "kernite_pca"} {
  read_liberty [need $::env(SLICE_LIB)]
  lappend macros pca_slice
}
set_cmd_units -time ps

# NETLIST
set netlist [need $::env(NETLIST)]
read_verilog $netlist
link_design $design

# PORT REFERENCE
# Sign-off times the layout in OpenROAD, where at_mean_arrival leaves the
# memories and slices out of the mean clock arrival. Plain OpenSTA has no
# database to name them by and would count them as registers, which moves the
# reference register, so the SDC is read from a copy that names them.
proc level_port_reference {clock} {
  proc ::clock_arrival::macros {} [list return $::macros]
  set reference [at_mean_arrival $clock]
  puts "note  $clock port reference [get_full_name [lindex $reference 3]]"
  return $reference
}

proc read_level_sdc {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regsub -all {\mat_mean_arrival\M} $text level_port_reference text]
  if {$count == 0} {
    fail "$file takes no port reference from at_mean_arrival"
  }
  set copy [file rootname $::out].sdc
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_sdc $copy
}

# PARASITICS AND CONSTRAINTS
# The SDC takes its port reference register from the clock arrivals, so the
# parasitics are read before it. It also sets port loads, which OpenSTA times
# wrongly until the SPEF is read again, so the SPEF is read once more after it.
set spef [need $::env(SPEF)]
set ::clock_tree_built 1
read_spef $spef
read_level_sdc [need constraints/$design/$mode.sdc]
read_spef $spef

# ANNOTATION
# Unused memory outputs and input ports drive nets without loads, and spare
# cells' outputs are open; the SPEF leaves both out. Any other driver without parasitics means that the SPEF
# belongs to another netlist.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      return 0
    }
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    return -1
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set totals {}
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) } $line -> count]} {
    lappend totals $count
  } elseif {[regexp {^ +(\S+)$} $line -> name]} {
    set name [string map {\\ {}} $name]
    if {[load_count $name] == 0} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
}
if {[llength $totals] != 2} {
  fail "the parasitic annotation report has an unknown form"
}
puts [format "note  drivers without parasitics: %d unloaded, %d loaded; with some loads not reached: %d" \
  $unloaded [llength $missing] [lindex $totals 1]]
if {[llength $missing] > 0 || [lindex $totals 1] > 0} {
  foreach name [lrange $missing 0 9] {
    puts "      no parasitics at $name"
  }
  fail "$spef does not cover $netlist"
}

# ENDPOINTS
set endpoints [sta::endpoints]
if {[llength $endpoints] == 0} {
  fail "no timing endpoints"
}
set handle [open $out.tmp w]
puts $handle "# level $level"
puts $handle "# corner $corner"
puts $handle "# mode $mode"
puts $handle "# check $check"
puts $handle "# netlist $netlist"
puts $handle "# spef $spef"
if {$design eq "kernite_pca"} {
  puts $handle "# slice_lib $::env(SLICE_LIB)"
}
set rows {}
set unconstrained 0
foreach pin $endpoints {
  set slack [get_property $pin slack_$side]
  if {$slack eq "INF"} {
    set slack inf
    incr unconstrained
  } elseif {[string is double -strict $slack]} {
    set slack [format %.3f $slack]
  } else {
    fail "slack '$slack' at [get_full_name $pin]"
  }
  lappend rows "[get_full_name $pin]\t$slack"
}
puts $handle [join [lsort $rows] "\n"]
close $handle
file rename -force $out.tmp $out

puts [format "endpoint_slack: %s %s %s %s: %d endpoints, %d unconstrained, worst slack %.3f ps, %.1f s" \
  $level $corner $mode $check [llength $endpoints] $unconstrained [sta::worst_slack -$side] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
