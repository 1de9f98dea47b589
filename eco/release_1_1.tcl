source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/extract.tcl

set ::clock_tree_built 1

# Three sessions (ECO_STEP): "edit" changes the signed-off database and places
# the new cells, with the changed nets unrouted; "route" routes those nets with
# every other net held, fills and writes the final views; "report" times the
# final database.
set step $::env(ECO_STEP)
if {$step ni {edit route report}} {
  fail "ECO_STEP is edit, route or report, not $step"
}
set prefix eco11_

if {$step eq "edit"} {

# START
# The signed-off top of release 1.0
read_db $::env(START_DB)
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

# EDITS
# The plan's edits name each new cell, its pins' nets and the registers that it
# feeds. A new cell starts at the middle of those registers and of the drivers
# of its inputs, and is legalized from there.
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
  # The drivers of its inputs count too: a cell placed at its registers alone
  # hung long branches on flop outputs (r22's base top: 41 pins over the slew
  # limit, where two cells stood beside keep_count[4]_reg, 40 um from their
  # sources).
  set anchors {}
  foreach register $near {
    lappend anchors [register_instance $register]
  }
  foreach connection $connections {
    lassign $connection pin kind net_name
    if {$kind ne "old" || ![[$inst findITerm $pin] isInputSignal]} {
      continue
    }
    foreach iterm [[eco_net old $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend anchors [$iterm getInst]
      }
    }
  }
  set x 0
  set y 0
  foreach anchor $anchors {
    lassign [$anchor getLocation] anchor_x anchor_y
    incr x $anchor_x
    incr y $anchor_y
  }
  set count [llength $anchors]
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

# NETS TO ROUTE
# The wires of every net whose pins changed are removed.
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
puts "eco: [llength $rerouted] nets with changed pins"
write_db $out/eco_edited.odb
exit
}

# TIMING ON EXTRACTED PARASITICS
# In a session of its own on the final database, as the flow's final stage
if {$step eq "report"} {
  load_stage final
  source flow/$level/clock.tcl
  extract_for_corners $out/final.spef {slow fast}
  report_cell_count final
  report_stage_timing final
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $out/final_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    > $out/final_hold.txt
  exit
}

# ROUTE
# The detailed router also rips up and reroutes neighbours wherever it reads a
# marker, and on release 1.0's tops it reads several hundred in the untouched
# routing: the reduced top of r22 came back with 489 nets rerouted for 101
# changed, and the base top kept 351 markers between gated clock roots and the
# rails through all 64 passes. Every other signal net is therefore held while
# the router runs: it is made special, with its routed shapes copied as special
# wires, which the router takes as fixed. Its own wire is set aside meanwhile
# and given back on release.
load_stage eco_edited
source flow/$level/clock.tcl
set ::eco_added [instances_named ${prefix}cell_*]
set rerouted [lmap net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" ||
      [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  $net getName
}]
puts "eco: [llength $::eco_added] new cells, [llength $rerouted] nets to route"

proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::delete_dbWirePathItr $iterator

  # The router drops the wires of special nets, so each held net's own wire is
  # detached while it runs and attached again on release. It also reads every
  # net's guides and stops on those of a special net (DRT-0218), so they are
  # kept aside too.
  set wire [$net getWire]
  $wire detach
  set ::held_wire($net) $wire
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set ::held_guides($net) $guides
  $net clearGuides
  $net setSpecial
}

proc release_net {net} {
  $net destroySWires
  $net clearSpecial
  $::held_wire($net) attach $net
  unset ::held_wire($net)
  foreach guide $::held_guides($net) {
    lassign $guide layer via_layer x_min y_min x_max y_max congested jumper connected
    set box [odb::Rect]
    $box init $x_min $y_min $x_max $y_max
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $connected
  }
  unset ::held_guides($net)
}

# A wire on M1 or M2 over a new cell would meet its pins and cannot move while
# held (r22's reduced top: a short on M2 at a new cell), so such a net is
# routed again instead.
set new_cell_boxes [lmap inst $::eco_added {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

proc crosses_new_cells {net boxes} {
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin [$net getWire]
  set crosses 0
  while {!$crosses && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} {
        continue
      }
      foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        if {[$shape xMin] < $x_max && [$shape xMax] > $x_min && [$shape yMin] < $y_max && [$shape yMax] > $y_min} {
          set crosses 1
          break
        }
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  return $crosses
}

set ::held {}
set crossing 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[crosses_new_cells $net $new_cell_boxes]} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
    incr crossing
    continue
  }
  hold_net $net
  lappend ::held $net
}
puts "eco: $crossing nets over a new cell routed again, [llength $::held] nets held while the router runs"

set_global_routing_layer_adjustment [join $routing_layers -] $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $out/congestion_eco11.rpt

# The pin access points that release 1.0's router stored are dropped, and the
# router finds them again. With them kept, it crashed at its end (a double
# free) once held nets were in the database.
foreach point [[block] getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# A detailed route on a routed top can stop on a pin without an access point
# (DRT-1231) on a net that the edit did not touch. Such a net is released,
# loses its wires too, and the route runs again.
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

# The nets of each router marker that names a routed net. A held net among
# them is released and routed again with it, since the router cannot move a
# held wire that a new cell's pin or wire now meets.
proc routed_marker_nets {file} {
  set nets {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    set marker {}
    set routed 0
    foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        set net [[block] findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![$net isSpecial]} {
        set routed 1
      }
      lappend marker $net
    }
    if {$routed} {
      foreach net $marker {
        if {$net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

proc reroute {nets} {
  foreach net $nets {
    set index [lsearch -exact $::held $net]
    if {$index >= 0} {
      release_net $net
      set ::held [lreplace $::held $index $index]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend ::rerouted [$net getName]
  }
}

# A marker that names no routed net lies between held wires, the rails and
# the cells, all as release 1.0 left them; sign-off's routing and DRC checks
# judge those.
for {set routes 1} {1} {incr routes} {
  if {$routes > 4} {
    write_db $out/eco_failed.odb
    fail "detailed route did not end clean in four runs"
  }
  set stopped [eco_detailed_route]
  if {[llength $stopped] > 0} {
    reroute $stopped
    continue
  }
  set markers [detailed_route_num_drvs]
  set nets [routed_marker_nets $out/eco11_drc.rpt]
  set released 0
  foreach net $nets {
    if {[lsearch -exact $::held $net] >= 0} {
      incr released
    }
  }
  puts "route: $markers markers after detailed route $routes, [llength $nets] nets in those on routed nets, $released of them held"
  if {[llength $nets] == 0} {
    break
  }
  if {$released == 0} {
    write_db $out/eco_failed.odb
    fail "$markers router markers between routed nets after the ECO"
  }
  reroute $nets
}

foreach net $::held {
  release_net $net
}
puts "eco: [llength [lsort -unique $rerouted]] nets routed, [llength $::held] held nets released"
puts "route: $markers markers after the ECO, none on a routed net"

# FILL AND FINAL VIEWS
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins

save_stage final
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
