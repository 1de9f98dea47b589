source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/extract.tcl

set ::clock_tree_built 1

# START
# The signed-off top of release 1.0, with the flow's corners and constraints
read_db $::env(START_DB)
read_timing_views
apply_dont_use
read_flow_sdc
setup_parasitics
source flow/$level/clock.tcl

set before [dict create]
foreach net [[block] getNets] {
  dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set standing [dict create]
foreach inst [[block] getInsts] {
  dict set standing [$inst getName] [$inst getPlacementStatus]
}
set start_cells [llength [[block] getInsts]]

# The fill goes first and comes back once the new cells are placed.
remove_fillers
set_global_routing_layer_adjustment [join $routing_layers -] $route_adjustment
global_route -start_incremental

# EDITS
# The plan's edits name each new cell, its pins' nets and the registers that it
# feeds. A new cell starts at the middle of those registers and is legalized
# from there.
proc eco_net {kind name} {
  set net [[block] findNet $name]
  if {$kind eq "new"} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [block] $name]
    }
  } elseif {$net eq "NULL"} {
    fail "net $name of the plan is not in the database"
  }
  return $net
}

proc register_instance {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    fail "register $name of the plan is not in the database"
  }
  return $inst
}

set ::eco_added {}
proc eco_add_cell {name master_name connections near} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create [block] $master $name]
  foreach connection $connections {
    lassign $connection pin kind net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master_name has no pin $pin"
    }
    $iterm connect [eco_net $kind $net_name]
  }
  set x 0
  set y 0
  foreach register $near {
    lassign [[register_instance $register] getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  set count [llength $near]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  lappend ::eco_added $inst
}

proc eco_connect {register pin kind net_name} {
  set iterm [[register_instance $register] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_net $kind $net_name]
}

# Cells of the old cones whose outputs feed nothing are removed, repeatedly,
# as each removal can free the cell before it.
set ::eco_removed {}
proc eco_sweep {names} {
  set removing 1
  while {$removing} {
    set removing 0
    foreach name $names {
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
      if {$used} {
        continue
      }
      set outputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [$iterm getNet]
        }
      }
      lappend ::eco_removed "[[$inst getMaster] getName] $name"
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      set removing 1
    }
  }
}

source $::env(EDITS)
puts "eco: [llength $::eco_added] cells added, [llength $::eco_removed] removed"
foreach cell $::eco_removed {
  puts "eco: removed $cell"
}

# PLACEMENT
# Every cell of the start keeps its place; only the new cells are legalized.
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
foreach inst $::eco_added {
  lassign [$inst getLocation] x y
  puts [format "eco: placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y]]
}

# ROUTING
# The wires of every net whose pins changed are removed and routed again; the
# rest of the routing stands.
set rerouted {}
foreach net [[block] getNets] {
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $out/congestion_eco11.rpt

# A detailed route on a routed top can stop on a pin without an access point
# (DRT-1231) on a net that the edit did not touch. Such a net loses its wires
# too, and the route runs again, at most twice.
proc eco_detailed_route {} {
  global out
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/eco11_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set nets {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    # The message keeps the database's escaped brackets, which findInst needs.
    set slash [string last / $pin]
    set inst [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [[block] findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]]
    }
    if {$inst eq "NULL"} {
      fail "detailed route: $message; no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco: $pin has no access point, the wires of [$net getName] are removed"
    lappend nets $net
  }
  if {[llength $nets] == 0} {
    fail "detailed route: $message"
  }
  return $nets
}

# Markers that the router leaves on wires it did not route here are mended the
# same way: the signal nets that a marker names lose their wires, and the
# route runs again. The base top of r22 kept 351 markers (M2 spacing between
# gated clock roots and the supply rails) through all 64 passes otherwise.
proc marker_nets {file} {
  set nets {}
  set handle [open $file]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      set net [[block] findNet [string map {\\ ""} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
      lappend nets $net
    }
  }
  close $handle
  return $nets
}

proc remove_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set routes 0
while {1} {
  incr routes
  set stopped [eco_detailed_route]
  if {[llength $stopped] > 0} {
    remove_wires $stopped
  } else {
    set markers [detailed_route_num_drvs]
    puts "route: $markers violations after detailed route $routes"
    if {$markers == 0} {
      break
    }
    set nets [marker_nets $out/eco11_drc.rpt]
    if {[llength $nets] == 0 || $routes >= 4} {
      write_db $out/eco_failed.odb
      fail "$markers router markers after the ECO"
    }
    puts "eco: $markers markers remain; the wires of the [llength $nets] signal nets that they name are removed"
    remove_wires $nets
  }
  if {$routes >= 4} {
    write_db $out/eco_failed.odb
    fail "detailed route did not end clean in four runs"
  }
}
puts "route: 0 violations after the ECO"

# FILL AND FINAL VIEWS
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins

save_stage final
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# TIMING ON EXTRACTED PARASITICS
extract_for_corners $out/final.spef {slow fast}
report_cell_count final
report_stage_timing final
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $out/final_hold.txt
