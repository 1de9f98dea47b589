source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/extract.tcl

set ::clock_tree_built 1
load_stage eco
source flow/$level/clock.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_extracted.spef
}

# PINS OVER THEIR SLEW LIMIT
# The ECO's repair_design runs on extracted parasitics, where the nets that it
# creates have no wire. On r12's top it split 260 um nets with BUFx2 buffers
# about 130 um apart, which read up to 589 ps against 320 ps once routed.
proc slew_violating_pins {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      fail "unparsed line in $file: $line"
    }
  }
  close $handle
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    fail "[llength $pins] pins read from $file, [sta::max_slew_violation_count] over their slew limit"
  }
  return $pins
}

set pins [slew_violating_pins $out/eco_repair_slew_before.txt]
set capacitance [sta::max_capacitance_violation_count]
puts "eco_repair: [llength $pins] pins over their slew limit, $capacitance nets over their capacitance limit"
if {$capacitance > 0} {
  fail "capacitance repair on the routed database is not scripted"
}
if {[llength $pins] == 0} {
  file copy -force $out/eco.odb $out/eco_repair.odb
  puts "eco_repair: no edit, the ECO's database stands"
  exit
}

# The global routes stand, and only the nets that change are routed again.
set_global_routing_layer_adjustment [join $routing_layers -] $route_adjustment
global_route -start_incremental

set standing {}
foreach inst [[block] getInsts] {
  dict set standing [$inst getName] [$inst getPlacementStatus]
}

# BUFFERS ALONG EACH NET
# Each pin gets buffers on its own branch, at most 45 um apart from its driver,
# inserted from the pin back towards the driver.
set spacing [dbu 45.0]
set added 0
set touched_nets {}
foreach name $pins {
  set iterm [[block] findITerm $name]
  if {$iterm eq "NULL"} {
    fail "$name is not an instance pin"
  }
  if {[$iterm isOutputSignal]} {
    continue
  }
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    fail "[$net getName] has no driving instance pin"
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $spacing)) - 1)}]
  set load [get_pins $name]
  for {set step $count} {$step >= 1} {incr step -1} {
    set x [expr {$x0 + ($x1 - $x0) * $step / ($count + 1)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / ($count + 1)}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load -location [list [microns $x] [microns $y]] \
      -buffer_name eco_slew_$added -net_name eco_slew_net_$added
    set load [get_pins eco_slew_$added/A]
    incr added
  }
  lappend touched_nets [$net getName]
}
puts "eco_repair: [llength $pins] pins given $added buffers"

# Only the new cells move.
foreach inst [[block] getInsts] {
  if {[dict exists $standing [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  if {[dict exists $standing [$inst getName]]} {
    $inst setPlacementStatus [dict get $standing [$inst getName]]
  }
}
check_placement -verbose

# ROUTING
# The split nets and the new ones lose their wires. Every other net keeps its
# routing, and the router touches it only at a marker.
foreach inst [[block] getInsts] {
  if {![dict exists $standing [$inst getName]]} {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched_nets [$net getName]
      }
    }
  }
}
foreach name [lsort -unique $touched_nets] {
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/eco_repair_drc.rpt -droute_end_iter 64 -verbose 1
puts "route: [llength [lsort -unique $touched_nets]] nets routed again, [detailed_route_num_drvs] violations after the repair"

# The database is written before extraction, which rewrites the routed wires.
global_connect
check_supply_pins
save_stage eco_repair
extract_for_corners $out/eco_repair.spef {slow fast}
puts "eco_repair: [sta::max_slew_violation_count] pins over their slew limit after routing"
report_cell_count eco_repair
report_stage_timing eco_repair
