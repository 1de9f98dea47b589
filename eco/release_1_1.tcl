source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/extract.tcl

set ::clock_tree_built 1

# Sessions (ECO_STEP): "edit" changes the signed-off database and places the
# new cells, with the changed nets unrouted; "route" routes those nets with
# every other net held; in each mending round, "check" reads the routed nets'
# area with every net released and lists the nets of its markers, and "mend"
# routes those again; "fill" fills and writes the final views; "report" times
# the final database.
set step $::env(ECO_STEP)
if {$step ni {edit route check mend fill report}} {
  fail "ECO_STEP is edit, route, check, mend, fill or report, not $step"
}
set prefix eco11_

# Lists of net names between the sessions, one a line.
proc read_names {file} {
  global out
  set handle [open $out/$file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}

proc write_names {file names} {
  global out
  set handle [open $out/$file.tmp w]
  puts $handle [join $names \n]
  close $handle
  file rename -force $out/$file.tmp $out/$file
}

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
if {$step eq "route"} {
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
}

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

if {$step eq "route"} {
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
proc route_held {} {
  global out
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
      return $markers
    }
    if {$released == 0} {
      write_db $out/eco_failed.odb
      fail "$markers router markers between routed nets after the ECO"
    }
    reroute $nets
  }
}

if {$step eq "route"} {
  set markers [route_held]
  foreach net $::held {
    release_net $net
  }
  set ::held {}
  puts "eco: [llength [lsort -unique $rerouted]] nets routed, held nets released"
  puts "route: $markers markers after the ECO, none on a routed net"
  write_names eco_route_nets.txt [lsort -unique $rerouted]
  save_stage eco_routed
  exit
}

# MENDING
# The router takes a held wire as a fixed shape, and leaves out the corner and
# end-of-line rules between it and a routed wire: r22's first ECO tops came
# out of this route with 36 (base) and 13 (reduced) such violations by
# sign-off's count, each between a routed net and a held one. So each mending
# round first reads the routed nets' area with every net released, by the
# router's own checker in a session of its own; then it routes again the
# routed nets of each marker between two nets, with the other routed nets and
# every neighbour that a marker has named so far kept as routed nets (wires
# and guides kept, so that the router reads them under every rule and moves
# them only where it finds a marker), and every other net held. A marker that
# names no routed net is release 1.0's, or this checker's alone (sign-off's
# routing check reads the layout afresh), and is counted and left. In the
# first rounds of r22 that routed the held neighbours again as well, the count
# did not fall (53, 43 and 41 nets in three rounds on the base top): each
# rerouted neighbour met other held wires.
proc routed_area {names margin} {
  set xs {}
  set ys {}
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  foreach name $names {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        lappend xs [$shape xMin] [$shape xMax]
        lappend ys [$shape yMin] [$shape yMax]
      }
    }
  }
  odb::delete_dbWirePathItr $iterator
  if {[llength $xs] == 0} {
    fail "no routed wire to check"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
    [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
}

# The markers between two nets, one of them routed here, give the routed nets
# to route again and their neighbours in the marker, which stay routed nets in
# the next route. A marker on one net alone is counted and left: the router
# reads none on the same wires, and sign-off's routing check lists pairs.
proc checked_marker_nets {file routed} {
  set route {}
  set keep {}
  set single 0
  set handle [open $file]
  set text [read $handle]
  close $handle
  set names [regexp -all -inline -line {^\s*srcs: (.*)$} $text]
  if {[regexp -all {violation type:} $text] != [llength $names] / 2} {
    fail "$file: a marker without its sources"
  }
  foreach {match sources} $names {
    set marker {}
    foreach {item name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [[block] findNet $name]
      if {$net eq "NULL"} {
        set net [[block] findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        fail "$file: no net $name"
      }
      if {$net ni $marker} {
        lappend marker $net
      }
    }
    set on_routed [lmap net $marker {
      if {![dict exists $routed [$net getName]]} continue
      set net
    }]
    if {[llength $on_routed] == 0} {
      continue
    }
    if {[llength $marker] < 2} {
      incr single
      continue
    }
    foreach net $marker {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$net in $on_routed} {
        if {$net ni $route} {
          lappend route $net
        }
      } elseif {$net ni $keep} {
        lappend keep $net
      }
    }
  }
  return [list $route $keep $single]
}

# Each round is two sessions, "check" and "mend": the router reads the design
# once a session, so a check in the session of a route would still see the
# held nets as special, and a route in the session of a check would see no net
# held. ECO_ROUND counts the rounds; the check of the last may only find the
# area clean.

# The shapes of a net's wire, in order, to tell whether the router moved it.
proc wire_shapes {net} {
  set shapes {}
  if {[$net getWire] eq "NULL"} {
    return $shapes
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::delete_dbWirePathItr $iterator
  return $shapes
}

if {$step in {check mend}} {
  set round $::env(ECO_ROUND)
  set from [expr {$round == 0 ? "eco_routed" : "eco_mended"}]
  load_stage $from
  source flow/$level/clock.tcl
  set rerouted [read_names [expr {$round == 0 ? "eco_route_nets.txt" : "eco_rerouted.txt"}]]
}

if {$step eq "check"} {
  set routed [dict create]
  foreach name $rerouted {
    dict set routed $name 1
  }
  set area [routed_area [dict keys $routed] [dbu 1.0]]
  set category eco11_check_$round
  drt::check_drc -box $area -output_file $out/$category.rpt -marker_name $category
  set markers [[[block] findMarkerCategory $category] getMarkerCount]
  lassign [checked_marker_nets $out/$category.rpt $routed] nets keep single
  puts [format "mend: %d markers in the routed area (%.1f x %.1f um) after round %d: %d on one routed net, left; %d routed nets and %d neighbours in those between nets" \
    $markers [microns [expr {[lindex $area 2] - [lindex $area 0]}]] \
    [microns [expr {[lindex $area 3] - [lindex $area 1]}]] $round $single [llength $nets] [llength $keep]]
  # Once the routed nets are clean, the nets that eco/routing_marks.txt names
  # for this outline are routed again in a round of their own, with their
  # neighbours kept routed: markers of sign-off's routing check between two
  # nets of release 1.0 that this checker reads among many of its own there.
  if {[llength $nets] == 0} {
    set handle [open eco/routing_marks.txt]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      if {[llength $line] != 3} {
        fail "eco/routing_marks.txt: a line is an outline, a net and its neighbour: $line"
      }
      lassign $line outline name neighbour
      if {$outline ne $level || [dict exists $routed $name]} {
        continue
      }
      foreach {kind net_name} [list route $name keep $neighbour] {
        set net [[block] findNet $net_name]
        if {$net eq "NULL"} {
          fail "eco/routing_marks.txt: no net $net_name in $level"
        }
        lappend [expr {$kind eq "route" ? "nets" : "keep"}] $net
      }
      puts "mend: $name routed again, with $neighbour kept routed, as eco/routing_marks.txt names"
    }
    close $handle
  }
  write_names eco_mend_nets.txt [lmap net $nets {$net getName}]
  # The neighbours of every round stay routed nets in the later rounds too.
  set kept [expr {$round == 0 ? {} : [read_names eco_mend_neighbours.txt]}]
  foreach net $keep {
    if {[$net getName] ni $kept} {
      lappend kept [$net getName]
    }
  }
  write_names eco_mend_neighbours.txt $kept
  if {[llength $nets] == 0} {
    if {$round == 0} {
      file copy -force $out/eco_routed.odb $out/eco_mended.odb
      write_names eco_rerouted.txt $rerouted
    }
    puts "mend: clean after round $round"
  } elseif {$round == $::env(ECO_ROUNDS)} {
    fail "markers on routed nets after $round rounds of mending"
  }
  exit
}

if {$step eq "mend"} {
  set nets [lmap name [read_names eco_mend_nets.txt] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      fail "no net $name to mend"
    }
    set net
  }]
  # The neighbours that the checks named stay routed nets, wires and guides
  # kept, so that the router reads them under every rule and moves them only
  # where it finds a marker. Every other net is held. (With every net that had
  # a wire within 0.2 um of a wire to route kept routed as well, 2,215 on the
  # base top, the router moved 84 of them in one round.)
  set neighbours {}
  foreach name [read_names eco_mend_neighbours.txt] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      fail "no net $name to keep routed"
    }
    if {$net ni $neighbours && $net ni $nets} {
      lappend neighbours $net
    }
  }
  set before [dict create]
  foreach net $neighbours {
    dict set before [$net getName] [lsort [wire_shapes $net]]
  }
  # The nets that the ECO routed stay routed nets too, so that a neighbour
  # that the router moves meets them under every rule.
  set routed [dict create]
  foreach name $rerouted {
    dict set routed $name 1
  }
  set ::held {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" ||
        [dict exists $routed [$net getName]] || [dict exists $before [$net getName]]} {
      continue
    }
    hold_net $net
    lappend ::held $net
  }
  puts "mend: [llength $nets] nets to route, [llength $neighbours] neighbours and [expr {[dict size $routed] - [llength $nets]}] other routed nets kept routed, [llength $::held] held"
  # As in the route: with stored access points and held nets, the router
  # crashed at its end.
  foreach point [[block] getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  reroute $nets
  set markers [route_held]
  foreach net $::held {
    release_net $net
  }
  set ::held {}
  set moved 0
  dict for {name shapes} $before {
    if {[lsort [wire_shapes [[block] findNet $name]]] ne $shapes} {
      lappend rerouted $name
      incr moved
    }
  }
  puts "mend: round [expr {$round + 1}] routed [llength $nets] nets again and changed $moved of their neighbours, $markers router markers, none on a routed net"
  write_names eco_rerouted.txt [lsort -unique $rerouted]
  save_stage eco_mended
  exit
}

# FILL AND FINAL VIEWS
load_stage eco_mended
source flow/$level/clock.tcl
puts "eco: [llength [read_names eco_rerouted.txt]] nets routed in all"
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins

save_stage final
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
