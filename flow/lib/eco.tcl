source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/lib/extract.tcl

set ::clock_tree_built 1
load_stage route
source flow/$level/clock.tcl
source flow/$level/eco.tcl

# Nets named as a source of a marker in a detailed-route report
proc router_marker_nets {file} {
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[block] findNet [string map {\\ ""} $name]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  close $handle
  return $nets
}

# Endpoints below the hold margin at either corner, each with its deficit
proc hold_deficits {margin_ps} {
  set deficits [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin_ps] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[get_ports -quiet $pin] ne ""} {
      continue
    }
    set deficit [expr {$margin_ps - [get_property $path slack]}]
    if {![dict exists $deficits $pin] || [dict get $deficits $pin] < $deficit} {
      dict set deficits $pin $deficit
    }
  }
  return $deficits
}

# The resizer's hold repair sees no wire on the nets that it creates once the
# parasitics are extracted, and added 1,492 buffers to the slice for 32
# endpoints. Each endpoint below the margin gets instead a short chain of
# buffers at its pin, one for each 8 ps missing.
proc mend_hold {deficits} {
  global buffer_cell
  set step_ps 8.0
  set added 0
  dict for {pin deficit} $deficits {
    for {set count 0} {$count < ceil($deficit / $step_ps)} {incr count} {
      insert_buffer -buffer_cell [lindex $buffer_cell 0] -load_pins [get_pins $pin] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      incr added
    }
  }
  puts "eco: [dict size $deficits] hold endpoints mended with $added buffers"
}

# PARASITICS
# Extracted from the routed wires and read for each corner.
extract_for_corners $out/eco_before.spef {slow fast}
report_stage_timing eco_before

# EDITS
# Slew and capacitance repair and hold mending on the extracted parasitics, the
# router's last markers and the level's own edits. With none of them the routed
# database stands unchanged.
set deficits [hold_deficits 0.0]
set electrical [electrical_violations]
set marker_nets [router_marker_nets $out/route_drc.rpt]
puts "eco: [dict size $deficits] hold endpoints below 0 ps, $electrical slew or capacitance violations,\
  [llength $marker_nets] nets with router markers"
# Extraction drops the router's patches from the block in memory, so an
# unchanged database is passed on as a copy of the routed one.
if {[dict size $deficits] == 0 && $electrical == 0 && [llength $marker_nets] == 0 && ![eco_has_edits]} {
  file copy -force $out/route.odb $out/eco.odb
  puts "eco: no edit, the routed database stands"
  exit
}

# Every cell that stands now keeps its place; only new cells are legalized.
set standing {}
foreach inst [[block] getInsts] {
  dict set standing [$inst getName] [$inst getPlacementStatus]
}
# A port buffer that stands at its pin with its register far inside can see a
# slew over the limit once the wire between them is routed (the slice's
# output1919 read 338 ps against 320 ps in r07). repair_design buffers such
# nets on the extracted wires, before the hold mending.
# A level whose long nets run round hardened blocks repairs them in its own way
# (eco_electrical_repair in its ECO file).
if {[info procs eco_electrical_repair] ne ""} {
  eco_electrical_repair
} elseif {$electrical > 0} {
  repair_design
  puts "eco: [electrical_violations] slew or capacitance violations after repair"
}
mend_hold [hold_deficits $eco_hold_margin_ps]
eco_edits

set added 0
foreach inst [[block] getInsts] {
  if {[dict exists $standing [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } else {
    incr added
  }
}
detailed_placement
foreach inst [[block] getInsts] {
  if {[dict exists $standing [$inst getName]]} {
    $inst setPlacementStatus [dict get $standing [$inst getName]]
  }
}
check_placement -verbose
puts "eco: $added cells added"

# ROUTING
# Every signal wire is removed and the block routed again from new guides. An
# incremental route that kept the untouched wires broke the connectivity of
# nets next to the new cells (DRT checkConnectivity, then a crash), in a fresh
# session with or without an incremental global route. A level can route its
# edits in its own way instead (eco_route in its ECO file).
if {[info procs eco_route] eq ""} {
  proc eco_route {} {
    global out routing_layers route_adjustment
    foreach net [[block] getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set_global_routing_layer_adjustment [join $routing_layers -] $route_adjustment
    global_route -congestion_iterations 50
    detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
}
eco_route
puts "route: [detailed_route_num_drvs] violations after the ECO"

# The database is written before extraction, which drops the router's patches.
global_connect
check_supply_pins
save_stage eco
extract_for_corners $out/eco.spef {slow fast}
report_cell_count eco
report_stage_timing eco
