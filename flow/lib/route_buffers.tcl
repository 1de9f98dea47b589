# BUFFERS ALONG THE ROUTED WIRE
# repair_design places a net's buffers along a Steiner tree drawn through the
# pins. Where the wire has to go round hardened blocks, that tree crosses them:
# the buffers are legalized into the nearest free row, and the wire's real
# length stays unseen. On extracted parasitics it also sees no wire on the nets
# that it creates. The procedures here follow the routed wire of a net instead,
# from its driver to each load that misses its slew limit, and put buffers on
# that wire where cells may stand, so that no stretch between two buffers is
# longer than the spacing asked for, or than the blocked run that it crosses.

# Segments of a net's routed wire, each {x0 y0 x1 y1} in database units. The
# decoder's codes 0 to 3 (path, junction, short, virtual wire) start a new run
# of points, 4 and 5 are points, 12 ends the wire; vias keep the point.
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    if {$op in {0 1 2 3}} {
      set last {}
    } elseif {$op in {4 5}} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $last ne $point} {
        lappend segments [concat $last $point]
      }
      set last $point
    }
  }
  return $segments
}

# The wire as a graph: nodes are the segments' end points, and each segment is
# cut where another segment ends on it. Returns a dict node -> {neighbour length}.
proc wire_graph {segments} {
  set points {}
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    dict set points "$x0 $y0" 1
    dict set points "$x1 $y1" 1
  }
  set graph [dict create]
  foreach point [dict keys $points] {
    dict set graph $point {}
  }
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set on {}
    foreach point [dict keys $points] {
      lassign $point x y
      if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend on [list $point $y]
      } elseif {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
        lappend on [list $point $x]
      }
    }
    set on [lsort -integer -index 1 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      set a [lindex $on [expr {$i - 1}] 0]
      set b [lindex $on $i 0]
      set length [expr {abs([lindex $on $i 1] - [lindex $on [expr {$i - 1}] 1])}]
      dict lappend graph $a [list $b $length]
      dict lappend graph $b [list $a $length]
    }
  }
  return $graph
}

proc nearest_node {graph x y} {
  set best {}
  set best_distance {}
  foreach point [dict keys $graph] {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Shortest run of nodes from one node to another (Dijkstra; a routed net is
# nearly a tree, so the graphs are small).
proc wire_path {graph from to} {
  set distance [dict create $from 0]
  set previous [dict create]
  set open [list $from]
  set done [dict create]
  while {[llength $open] > 0} {
    set best_index 0
    for {set i 1} {$i < [llength $open]} {incr i} {
      if {[dict get $distance [lindex $open $i]] < [dict get $distance [lindex $open $best_index]]} {
        set best_index $i
      }
    }
    set node [lindex $open $best_index]
    set open [lreplace $open $best_index $best_index]
    if {$node eq $to} {
      break
    }
    dict set done $node 1
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set candidate [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next]} {
        lappend open $next
        dict set distance $next $candidate
        dict set previous $next $node
      } elseif {$candidate < [dict get $distance $next]} {
        dict set distance $next $candidate
        dict set previous $next $node
      }
    }
  }
  if {![dict exists $distance $to]} {
    return {}
  }
  set path [list $to]
  set node $to
  while {$node ne $from} {
    set node [dict get $previous $node]
    set path [linsert $path 0 $node]
  }
  return $path
}

# Boxes where no standard cell may stand: hardened blocks and memories with a
# halo, fences of other groups, and hard placement blockages.
proc placement_obstacles {halo} {
  set boxes {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A wire point where a buffer may stand, or "" if none is within reach. The
# point is drawn into the core and out of an obstacle's edge if that is near,
# since the top routes along the slices' north margin, just above its last row,
# and along their edges.
proc site_near {x y core obstacles reach} {
  lassign $core cx0 cy0 cx1 cy1
  set sx [expr {min(max($x, $cx0), $cx1)}]
  set sy [expr {min(max($y, $cy0), $cy1)}]
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$sx < $x0 || $sx > $x1 || $sy < $y0 || $sy > $y1} {
      continue
    }
    set moves [list [list [expr {$x0 - 1}] $sy] [list [expr {$x1 + 1}] $sy] \
      [list $sx [expr {$y0 - 1}]] [list $sx [expr {$y1 + 1}]]]
    set moves [lsort -integer -index 0 [lmap move $moves {
      list [expr {abs([lindex $move 0] - $sx) + abs([lindex $move 1] - $sy)}] {*}$move
    }]]
    lassign [lindex $moves 0] distance sx sy
  }
  if {$sx < $cx0 || $sx > $cx1 || $sy < $cy0 || $sy > $cy1 || abs($sx - $x) + abs($sy - $y) > $reach} {
    return ""
  }
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$sx >= $x0 && $sx <= $x1 && $sy >= $y0 && $sy <= $y1} {
      return ""
    }
  }
  return [list $sx $sy]
}

# Points along a run of nodes, one every sample_dbu, each {distance site}.
proc path_samples {path sample_dbu core obstacles} {
  set reach [dbu 2.0]
  lassign [lindex $path 0] x y
  set samples [list [list 0 [site_near $x $y $core $obstacles $reach]]]
  set travelled 0
  for {set i 1} {$i < [llength $path]} {incr i} {
    lassign [lindex $path [expr {$i - 1}]] x0 y0
    lassign [lindex $path $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set step $sample_dbu} {$step < $length} {incr step $sample_dbu} {
      set x [expr {$x0 + ($x1 - $x0) * $step / $length}]
      set y [expr {$y0 + ($y1 - $y0) * $step / $length}]
      lappend samples [list [expr {$travelled + $step}] [site_near $x $y $core $obstacles $reach]]
    }
    set travelled [expr {$travelled + $length}]
    lappend samples [list $travelled [site_near $x1 $y1 $core $obstacles $reach]]
  }
  return $samples
}

# Buffer sites along the samples, from the driver's end, each {distance site}.
# A buffer stands at the last site from which the next one would lie more than
# spacing away along the wire, or more than longest where blocked ground lies
# between them. None stands within end_clear of either end.
proc buffer_sites {samples spacing longest end_clear} {
  set count [llength $samples]
  set total [lindex $samples end 0]
  set free {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $samples $index] distance site
    if {$site ne "" && $distance >= $end_clear && $total - $distance >= $end_clear} {
      lappend free $index
    }
  }
  set sites {}
  set last 0
  foreach index $free next [lrange $free 1 end] {
    if {$next eq ""} {
      set reach $total
      set blocked 1
    } else {
      set reach [lindex $samples $next 0]
      set blocked [expr {$next > $index + 1}]
    }
    if {$reach - $last > ($blocked ? $longest : $spacing)} {
      lappend sites [lindex $samples $index]
      set last [lindex $samples $index 0]
    }
  }
  return $sites
}

proc pin_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net's driver: an output instance pin, or an input port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc is_cell {driver cell} {
  if {![string match *dbITerm $driver]} {
    return 0
  }
  return [expr {[[[$driver getInst] getMaster] getName] eq $cell}]
}

# Buffers one load pin along its net's routed wire. Returns the buffers added,
# nearest the driver first.
proc buffer_load_along_route {pin cell spacing_um longest_um end_clear_um obstacles prefix} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    fail "[$net getName] has no driver"
  }
  set graph [wire_graph [wire_segments $net]]
  if {[dict size $graph] == 0} {
    fail "[$net getName] has no routed wire to follow"
  }
  lassign [nearest_node $graph {*}[pin_center $driver]] from
  lassign [nearest_node $graph {*}[pin_center $iterm]] to
  set path [wire_path $graph $from $to]
  if {[llength $path] == 0} {
    fail "the routed wire of [$net getName] does not join its driver to [get_full_name $pin]"
  }
  set core [[block] getCoreArea]
  set core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set samples [path_samples $path [dbu 1.0] $core $obstacles]
  set sites [buffer_sites $samples [dbu $spacing_um] [dbu $longest_um] [dbu $end_clear_um]]

  # A stretch longer than the spacing is meant for the buffer cell. Where the
  # net's own driver stands at the head of one, a buffer goes at the first free
  # point of the wire, beside the driver: r14's ECO left BUFx3 placement buffers
  # in a channel driving 131 to 141 um across slice 0 (up to 348 ps at SS).
  set first [expr {[llength $sites] > 0 ? [lindex $sites 0 0] : [lindex $samples end 0]}]
  set beside ""
  if {$first > [dbu $spacing_um] && ![is_cell $driver $cell]} {
    foreach sample $samples {
      if {[lindex $sample 0] >= $first} {
        break
      }
      if {[lindex $sample 1] ne ""} {
        set sites [linsert $sites 0 $sample]
        set beside ", the first beside its driver"
        incr ::route_head_buffer_count
        break
      }
    }
  }

  # Inserted from the load back to the driver, each buffer driving the last.
  set added {}
  set load $pin
  foreach site [lreverse $sites] {
    lassign [lindex $site 1] x y
    set name ${prefix}_[incr ::route_buffer_count]
    insert_buffer -buffer_cell $cell -load_pins $load -location [list [microns $x] [microns $y]] \
      -buffer_name $name -net_name ${name}_net
    set buffer [[net_driver [[sta::sta_to_db_pin $load] getNet]] getInst]
    set load [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]
    set added [linsert $added 0 $buffer]
  }
  puts [format "route_buffers: %s, %.1f um of wire, %d buffers%s" [get_full_name $pin] \
    [microns [lindex $samples end 0]] [llength $added] $beside]
  return $added
}

# Load pins whose routed wire from the driver crosses blocked ground and is
# longer than longest_um in all, whatever their slew reads now.
proc long_crossing_loads {longest_um obstacles} {
  set longest [dbu $longest_um]
  set core [[block] getCoreArea]
  set core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set pins {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set driver [net_driver $net]
    if {[$box dx] + [$box dy] <= $longest || $driver eq "NULL"} {
      continue
    }
    set graph [wire_graph [wire_segments $net]]
    lassign [nearest_node $graph {*}[pin_center $driver]] from
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [nearest_node $graph {*}[pin_center $iterm]] to
      set path [wire_path $graph $from $to]
      if {[llength $path] == 0} {
        fail "the routed wire of [$net getName] does not join its driver to [$iterm getName]"
      }
      set samples [path_samples $path [dbu 1.0] $core $obstacles]
      if {[lindex $samples end 0] <= $longest || [lsearch -exact -index 1 $samples ""] < 0} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        fail "[$iterm getName] is not one pin"
      }
      lappend pins $pin
    }
  }
  return $pins
}

# Load pins over their Liberty slew limit, read from the violator report; the
# stage stops on a line that it cannot read. A driver over its limit stands for
# every load on its net.
proc slew_violating_loads {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set count 0
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      incr count
      set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
      if {[llength $pin] != 1} {
        fail "$name in $file is not one pin"
      }
      if {[get_property $pin direction] eq "input"} {
        lappend pins $pin
      } else {
        set net [get_nets -of_objects $pin]
        lappend pins {*}[get_pins -of_objects $net -filter "direction == input"]
      }
    } elseif {[string match *VIOLATED* $line]} {
      fail "unparsed line in $file: $line"
    }
  }
  close $handle
  if {$count != [sta::max_slew_violation_count]} {
    fail "$count pins read from $file, [sta::max_slew_violation_count] over their slew limit"
  }
  return $pins
}

# Input pins of hardened blocks and memories above limit_ps. A block's timing
# view carries no slew limit, so the cells' limit stands in.
proc block_pins_over_slew {limit_ps} {
  set pins {}
  foreach cell [get_cells *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit_ps} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Loads of one net in groups of at most size, split in halves across the longer
# side of their box; each group gets a buffer at its centre.
proc pin_groups {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set points [lmap pin $pins {list $pin {*}[pin_center [sta::sta_to_db_pin $pin]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pin_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [pin_groups [lrange $sorted $half end] $size]]
}

proc buffer_load_groups {pins cell size prefix} {
  set added {}
  foreach group [pin_groups $pins $size] {
    set x 0
    set y 0
    foreach pin $group {
      lassign [pin_center [sta::sta_to_db_pin $pin]] px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set name ${prefix}_[incr ::route_buffer_count]
    insert_buffer -buffer_cell $cell -load_pins $group -location [list [microns $x] [microns $y]] \
      -buffer_name $name -net_name ${name}_net
    lappend added [[net_driver [[sta::sta_to_db_pin [lindex $group 0]] getNet]] getInst]
  }
  return $added
}
