source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/extract.tcl

set ::clock_tree_built 1

# Sessions (SPARES_STEP): "place" finds the clusters' sites and places the
# spares with their tie nets unrouted; "route" routes the tie nets with every
# other net held; in each mending round, "check" reads each cluster's area with
# every net released and "mend" routes the marked nets again; "fill" fills
# and writes the final views; "report" times the final database.
set step $::env(SPARES_STEP)
if {$step ni {place route check mend fill report}} {
  fail "SPARES_STEP is place, route, check, mend, fill or report, not $step"
}

# CLUSTER CONTENTS
# kind, master, count; the tie cell first, the widest cells next, so that each
# cell takes the free site nearest the cluster's centre in that order.
set cluster_cells {
  tie  TIELOx1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L  2
  gate ICGx1_ASAP7_75t_L   1
  xor  XOR2x1_ASAP7_75t_L  1
  aoi  AOI22x1_ASAP7_75t_L 1
  oai  OAI22x1_ASAP7_75t_L 1
  buf  BUFx4_ASAP7_75t_L   1
  nand NAND2x1_ASAP7_75t_L 2
  nor  NOR2x1_ASAP7_75t_L  2
  inv  INVx2_ASAP7_75t_L   2
}

# SITE RULES
# No spare under a net with less slack than this, at either corner
set slack_floor_ps 15.0
set pin_edge_keepout 5.0
# Each cluster looks for sites this far from its grid point (um)
set window_half_width 15.0
set window_half_height 12.0

proc read_names {file} {
  global out
  set handle [open $out/$file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return [lsearch -all -inline -not -exact $names ""]
}

proc write_names {file names} {
  global out
  set handle [open $out/$file.tmp w]
  puts $handle [join $names \n]
  close $handle
  file rename -force $out/$file.tmp $out/$file
}

proc is_fill {inst} {
  foreach pattern $::filler_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A net of the clock network: the tree's own nets, and any net on a clock pin
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Worst setup or hold slack over a net's pins (ps), from the start's parasitics
proc net_slack {net} {
  if {[info exists ::slack_cache($net)]} {
    return $::slack_cache($net)
  }
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  set ::slack_cache($net) $worst
  return $worst
}

proc read_start_parasitics {} {
  global out
  foreach corner {slow fast} {
    read_spef -corner $corner $out/start.spef
  }
}

# Each shape of a net's wire: layer names (both layers for a via) and box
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

if {$step eq "place"} {

# START
read_db $out/start.odb
read_timing_views
apply_dont_use
read_flow_sdc
setup_parasitics
source flow/$level/clock.tcl
read_start_parasitics

set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set core [[block] getCoreArea]
set start_cells 0
foreach inst [[block] getInsts] {
  if {![is_fill $inst] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    incr start_cells
  }
}

# GRID
# A slice's clusters stand on a grid centred over its core. The top's run
# along the spine, below the slices, from the west bus-stage column to the
# east one.
if {$level eq "kernite_pca"} {
  set spine_top [$core yMax]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "pca_slice"} {
      set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
    }
  }
  set west [expr {[$core xMin] + [dbu [expr {$bus_column_width / 2}]]}]
  set east [expr {[$core xMax] - [dbu [expr {$bus_column_width / 2}]]}]
  set columns 14
  set xs {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend xs [expr {$west + ($east - $west) * $column / ($columns - 1)}]
  }
  set height [expr {$spine_top - [$core yMin]}]
  set ys [list [expr {[$core yMin] + $height / 4}] [expr {[$core yMin] + 3 * $height / 4}]]
} else {
  set columns 4
  set rows 5
  set xs {}
  set ys {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend xs [expr {[$core xMin] + ([$core xMax] - [$core xMin]) * (2 * $column + 1) / (2 * $columns)}]
  }
  for {set row 0} {$row < $rows} {incr row} {
    lappend ys [expr {[$core yMin] + ([$core yMax] - [$core yMin]) * (2 * $row + 1) / (2 * $rows)}]
  }
}
set points {}
foreach y $ys {
  foreach x $xs {
    lappend points [list $x $y]
  }
}
puts "spares: [llength $points] clusters planned for $start_cells cells"

# KEEP-OUTS
# The north strip and its margin, and a band beside each bank's pin edge,
# where the bank inputs' hold buffers and pin access need the sites.
set strip_bottom [dbu [expr {$die_height - $north_strip}]]
set keepouts [list [list [$core xMin] $strip_bottom [$core xMax] [[[block] getDieArea] yMax] "north strip"]]
set band [dbu $pin_edge_keepout]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![string match fakeram* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pins_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set pins_x [lsort -integer $pins_x]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[lindex $pins_x end] < $middle} {
    set edge [list [expr {[$box xMin] - $band}] [$box xMin]]
  } elseif {[lindex $pins_x 0] > $middle} {
    set edge [list [$box xMax] [expr {[$box xMax] + $band}]]
  } else {
    fail "bank [$inst getName] has pins on both sides"
  }
  lappend keepouts [list [lindex $edge 0] [expr {[$box yMin] - $band}] [lindex $edge 1] \
    [expr {[$box yMax] + $band}] "bank pin edge"]
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "placement blockage"]
}

# WINDOWS
set half_width [dbu $window_half_width]
set half_height [dbu $window_half_height]
set windows [lmap point $points {
  lassign $point x y
  list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]
}]
set window_ys [lsort -integer [concat {*}[lmap window $windows {list [lindex $window 1] [lindex $window 3]}]]]
set low_y [lindex $window_ys 0]
set high_y [lindex $window_ys end]

proc in_window {x_min y_min x_max y_max} {
  foreach window $::windows {
    lassign $window wx_min wy_min wx_max wy_max
    if {$x_min < $wx_max && $x_max > $wx_min && $y_min < $wy_max && $y_max > $wy_min} {
      return 1
    }
  }
  return 0
}

# ROWS
# Each row in the windows' height: its extent, orientation and, for the cells
# on it, the intervals they take.
set row_ys {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $low_y || [$box yMin] >= $high_y} {
    continue
  }
  set y [$box yMin]
  lappend row_extent($y) [list [$box xMin] [$box xMax]]
  set row_orient($y) [$row getOrient]
  if {$y ni $row_ys} {
    lappend row_ys $y
  }
}
set row_ys [lsort -integer $row_ys]

proc rows_under {y_min y_max} {
  set found {}
  foreach y $::row_ys {
    if {$y_min < $y + $::row_height && $y_max > $y} {
      lappend found $y
    }
  }
  return $found
}

# Intervals are kept on the site grid: a blocked interval is widened to whole sites.
proc site_floor {x} {
  expr {$x - (($x - [$::core xMin]) % $::site_width)}
}
proc site_ceiling {x} {
  set floor [site_floor $x]
  expr {$floor == $x ? $x : $floor + $::site_width}
}

proc subtract {intervals a b} {
  set a [site_floor $a]
  set b [site_ceiling $b]
  set result {}
  foreach interval $intervals {
    lassign $interval x0 x1
    if {$b <= $x0 || $a >= $x1} {
      lappend result $interval
      continue
    }
    if {$a > $x0} {
      lappend result [list $x0 $a]
    }
    if {$b < $x1} {
      lappend result [list $b $x1]
    }
  }
  return $result
}

proc merge {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    } else {
      lappend merged $interval
    }
  }
  return $merged
}

proc interval_sites {intervals} {
  set sites 0
  foreach interval $intervals {
    incr sites [expr {([lindex $interval 1] - [lindex $interval 0]) / $::site_width}]
  }
  return $sites
}

foreach y $row_ys {
  set taken($y) {}
  set fill($y) {}
  set wires($y) {}
}
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] <= $low_y || [$box yMin] >= $high_y ||
      ![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    continue
  }
  set fill_cell [is_fill $inst]
  foreach y [rows_under [$box yMin] [$box yMax]] {
    if {$fill_cell} {
      lappend fill($y) [list [$box xMin] [$box xMax] $inst]
    } else {
      lappend taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}

# WIRES OVER THE WINDOWS
# A signal wire on M1 or M2 and any clock wire block the sites below them;
# a wire above M2 blocks them only if its net has little slack.
set clock_nets 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set clock [is_clock_net $net]
  incr clock_nets $clock
  foreach shape [wire_shapes $net] {
    lassign $shape layers x_min y_min x_max y_max
    if {$y_max <= $low_y || $y_min >= $high_y || ![in_window $x_min $y_min $x_max $y_max]} {
      continue
    }
    if {$clock} {
      set kind clock
    } elseif {"M1" in $layers || "M2" in $layers} {
      set kind lower
    } else {
      set kind $net
    }
    foreach y [rows_under $y_min $y_max] {
      lappend wires($y) [list $x_min $x_max $kind]
    }
  }
}

# USABLE SITES
# Each window row starts as the row's extent and loses, in turn, the sites of
# placed cells, of keep-outs, under M1 and M2 signal wires, under clock wires
# and under nets with little slack. The refused sites are counted by reason.
set reasons {cells keepout wires clock slack}
foreach reason $reasons {
  set refused($reason) 0
}
set window_sites 0
foreach y $row_ys {
  set free($y) {}
  foreach extent $row_extent($y) {
    lassign $extent x0 x1
    set inside 0
    foreach window $windows {
      lassign $window wx_min wy_min wx_max wy_max
      if {$y < $wy_max && $y + $row_height > $wy_min && $x0 < $wx_max && $x1 > $wx_min} {
        lappend free($y) [list [site_ceiling [expr {max($x0, $wx_min)}]] [site_floor [expr {min($x1, $wx_max)}]]]
      }
    }
  }
  set free($y) [merge $free($y)]
  incr window_sites [interval_sites $free($y)]

  set sites [interval_sites $free($y)]
  foreach interval $taken($y) {
    set free($y) [subtract $free($y) {*}$interval]
  }
  incr refused(cells) [expr {$sites - [interval_sites $free($y)]}]

  set sites [interval_sites $free($y)]
  foreach keepout $keepouts {
    lassign $keepout x_min y_min x_max y_max
    if {$y < $y_max && $y + $row_height > $y_min} {
      set free($y) [subtract $free($y) $x_min $x_max]
    }
  }
  incr refused(keepout) [expr {$sites - [interval_sites $free($y)]}]

  foreach reason {wires clock slack} kind_match {lower clock net} {
    set sites [interval_sites $free($y)]
    foreach wire $wires($y) {
      lassign $wire x_min x_max kind
      if {$kind_match eq "net"} {
        if {$kind in {lower clock} || [net_slack $kind] >= $slack_floor_ps} {
          continue
        }
      } elseif {$kind ne $kind_match} {
        continue
      }
      set free($y) [subtract $free($y) $x_min $x_max]
    }
    incr refused($reason) [expr {$sites - [interval_sites $free($y)]}]
  }
}
puts "spares: $window_sites sites in the windows, [interval_sites [concat {*}[lmap y $row_ys {set free($y)}]]] usable"
foreach reason $reasons {
  puts "spares: $refused($reason) sites refused ($reason)"
}

# PLACEMENT
# Each cell takes the usable sites nearest its cluster's grid point, and the
# fill under it goes.
set block_handle [block]
set placed {}
set untouched {}
set removed {}
set removed_fill 0
foreach point $points {
  set cluster [format c%02d [llength [lsort -unique [lmap spare $placed {lindex $spare 0}]]]]
  lassign $point target_x target_y
  set tie_net [odb::dbNet_create $block_handle spare_${cluster}_tie]
  set cluster_insts {}
  foreach {kind master_name count} $cluster_cells {
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    for {set index 0} {$index < $count} {incr index} {
      set best {}
      foreach y $row_ys {
        if {abs($y + $row_height / 2 - $target_y) > $half_height} {
          continue
        }
        foreach interval $free($y) {
          lassign $interval x0 x1
          if {$x1 - $x0 < $width} {
            continue
          }
          set x [site_floor [expr {$target_x - $width / 2}]]
          set x [expr {min(max($x, $x0), $x1 - $width)}]
          set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $x $y]
          }
        }
      }
      if {$best eq {}} {
        fail "cluster $cluster: no usable site for $kind$index within the window"
      }
      lassign $best cost x y
      set free($y) [subtract $free($y) $x [expr {$x + $width}]]
      foreach piece $fill($y) {
        lassign $piece fill_x0 fill_x1 fill_inst
        if {$fill_x0 < $x + $width && $fill_x1 > $x && [lsearch -exact $removed $fill_inst] < 0} {
          lappend removed $fill_inst
        }
      }
      set name spare_${cluster}_$kind$index
      set inst [odb::dbInst_create $block_handle $master $name]
      $inst setOrient $row_orient($y)
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tie" || [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      lappend placed [list $cluster $kind$index $master_name [microns $x] [microns $y]]
      lappend cluster_insts $inst
    }
  }
  lappend untouched $tie_net {*}$cluster_insts
}
foreach fill_inst [lsort -unique $removed] {
  odb::dbInst_destroy $fill_inst
  incr removed_fill
}
global_connect

# dont_touch goes on last: the database then refuses any new connection,
# the supply pins' too.
foreach object $untouched {
  $object setDoNotTouch 1
}
puts "spares: [llength $placed] spares in [llength $points] clusters, $removed_fill fill cells removed"
write_names spares_route_nets.txt [lsort -unique [lmap spare $placed {format spare_%s_tie [lindex $spare 0]}]]
foreach spare $placed {
  puts [format "spares: placed %s %s %s at %.3f %.3f" {*}$spare]
}
check_placement -verbose
check_supply_pins
write_db $out/spares_placed.odb
exit
}

# HELD ROUTE
# As in release 1.1's route, every other signal net is held while the router
# runs: made special, with its routed shapes copied as special wires, which
# the router takes as fixed. Its own wire and guides are set aside and given
# back on release.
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

proc hold_all_but {routed} {
  set ::held {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" ||
        [dict exists $routed [$net getName]]} {
      continue
    }
    hold_net $net
    lappend ::held $net
  }
  # With stored access points and held nets, release 1.1's router crashed at its end.
  foreach point [[block] getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
}

proc release_all {} {
  foreach net $::held {
    release_net $net
  }
  set ::held {}
}

# The nets of each router marker, as net objects, and whether it names a spare
proc marker_nets {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set names [regexp -all -inline -line {^\s*srcs: (.*)$} $text]
  if {[regexp -all {violation type:} $text] != [llength $names] / 2} {
    fail "$file: a marker without its sources"
  }
  set markers {}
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
      if {$net ni $marker && [$net getSigType] ni {POWER GROUND}} {
        lappend marker $net
      }
    }
    lappend markers [list $marker [regexp {inst:spare_} $sources]]
  }
  return $markers
}

# The nets to route: the tie nets, or the nets of a metal-only change
proc nets_to_route {} {
  set nets {}
  foreach name [read_names spares_route_nets.txt] {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      fail "no net $name to route"
    }
    lappend nets $net
  }
  return $nets
}

# Detailed route until no marker names a net to route, at most four times
proc route_nets {to_route} {
  global out
  for {set routes 1} {$routes <= 4} {incr routes} {
    detailed_route -output_drc $out/spares_drc.rpt -droute_end_iter 64 -verbose 1
    set markers [detailed_route_num_drvs]
    set nets {}
    foreach marker [marker_nets $out/spares_drc.rpt] {
      foreach net [lindex $marker 0] {
        if {$net in $to_route && $net ni $nets} {
          lappend nets $net
        }
      }
    }
    puts "route: $markers markers after detailed route $routes, [llength $nets] nets to route in them"
    if {[llength $nets] == 0} {
      return $markers
    }
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $out/spares_failed.odb
  fail "nets to route still in router markers after four routes"
}

if {$step eq "route"} {
  load_stage spares_placed
  source flow/$level/clock.tcl
  set to_route [nets_to_route]
  set routed [dict create]
  foreach net $to_route {
    dict set routed [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  hold_all_but $routed
  puts "spares: [llength $to_route] nets to route, [llength $::held] nets held"

  set_global_routing_layer_adjustment [join $routing_layers -] $route_adjustment
  global_route -congestion_iterations 50 -congestion_report_file $out/congestion_spares.rpt
  set markers [route_nets $to_route]
  release_all
  puts "route: $markers markers after the route, none on a net routed here"
  write_names spares_rerouted.txt [lsort [dict keys $routed]]
  save_stage spares_routed
  exit
}

# MENDING
# The router takes a held wire as a fixed shape and leaves out the corner and
# end-of-line rules between it and a routed wire (release 1.1's first route).
# Each round reads every cluster's area with all nets released, by the
# router's checker in a session of its own, then routes the marked nets
# again. A neighbour in such a marker is routed with them only if it is not a
# clock net and has at least the slack floor; every other net stays held.
if {$step in {check mend}} {
  set round $::env(SPARES_ROUND)
  load_stage [expr {$round == 0 ? "spares_routed" : "spares_mended"}]
  source flow/$level/clock.tcl
  read_start_parasitics
  set rerouted [read_names spares_rerouted.txt]
}

proc route_boxes {nets margin} {
  set boxes {}
  foreach net $nets {
    set xs {}
    set ys {}
    foreach shape [wire_shapes $net] {
      lappend xs [lindex $shape 1] [lindex $shape 3]
      lappend ys [lindex $shape 2] [lindex $shape 4]
    }
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lappend boxes [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
      [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
  }
  return $boxes
}

if {$step eq "check"} {
  set route {}
  set keep {}
  set refused {}
  set single 0
  set total 0
  set index 0
  set routed_nets [lmap name $rerouted {[block] findNet $name}]
  foreach box [route_boxes $routed_nets [dbu 1.0]] {
    set category spares_check_${round}_$index
    drt::check_drc -box $box -output_file $out/$category.rpt -marker_name $category
    incr total [[[block] findMarkerCategory $category] getMarkerCount]
    foreach marker [marker_nets $out/$category.rpt] {
      lassign $marker nets on_spare
      set own {}
      foreach net $nets {
        if {$net in $routed_nets} {
          lappend own $net
        }
      }
      if {[llength $own] == 0 && !$on_spare} {
        continue
      }
      if {[llength $nets] < 2 && !$on_spare} {
        incr single
        continue
      }
      # A wire that meets a spare cell's own shapes (an end-of-line keep-out on
      # M2 in r23's base slice) is routed again, whichever net it is.
      foreach net $nets {
        if {$net in $own || ($on_spare && ![is_clock_net $net] && [net_slack $net] >= $slack_floor_ps)} {
          if {$net ni $route} {
            lappend route $net
          }
        } elseif {[is_clock_net $net] || [net_slack $net] < $slack_floor_ps} {
          if {$net ni $refused} {
            lappend refused $net
          }
        } elseif {$net ni $keep} {
          lappend keep $net
        }
      }
    }
    incr index
  }
  puts "mend: $total markers in $index areas after round $round: $single on one routed net alone, left; [llength $route] nets to route again, [llength $keep] neighbours to route with them, [llength $refused] neighbours held (clock or under the slack floor)"
  foreach net $refused {
    puts "mend: [$net getName] held: [expr {[is_clock_net $net] ? "clock net" : "slack [format %.1f [net_slack $net]] ps"}]"
  }
  write_names spares_mend_nets.txt [lmap net $route {$net getName}]
  set kept [expr {$round == 0 ? {} : [read_names spares_mend_neighbours.txt]}]
  foreach net $keep {
    if {[$net getName] ni $kept} {
      lappend kept [$net getName]
    }
  }
  write_names spares_mend_neighbours.txt $kept
  if {[llength $route] == 0} {
    if {$round == 0} {
      file copy -force $out/spares_routed.odb $out/spares_mended.odb
    }
    puts "mend: clean after round $round"
  } elseif {$round == $::env(SPARES_ROUNDS)} {
    fail "markers on routed nets after $round rounds of mending"
  }
  exit
}

if {$step eq "mend"} {
  set nets [lmap name [read_names spares_mend_nets.txt] {[block] findNet $name}]
  set routed [dict create]
  foreach name [concat $rerouted [read_names spares_mend_neighbours.txt] [read_names spares_mend_nets.txt]] {
    dict set routed $name 1
  }
  set neighbours [lmap name [read_names spares_mend_neighbours.txt] {[block] findNet $name}]
  set before [dict create]
  foreach net $neighbours {
    dict set before [$net getName] [lsort [wire_shapes $net]]
  }
  hold_all_but $routed
  puts "mend: [llength $nets] nets to route, [llength $neighbours] neighbours routed with them, [llength $::held] held"
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
    if {[$net getName] ni $rerouted} {
      lappend rerouted [$net getName]
      puts "mend: neighbour [$net getName] routed again"
    }
  }
  set markers [route_nets $nets]
  release_all
  set moved 0
  dict for {name shapes} $before {
    if {[lsort [wire_shapes [[block] findNet $name]]] ne $shapes} {
      lappend rerouted $name
      incr moved
      puts "mend: neighbour $name routed again"
    }
  }
  puts "mend: round [expr {$round + 1}] routed [llength $nets] nets again and changed $moved neighbours, $markers router markers"
  write_names spares_rerouted.txt [lsort -unique $rerouted]
  save_stage spares_mended
  exit
}

# TIMING ON EXTRACTED PARASITICS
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

# FILL AND FINAL VIEWS
load_stage spares_mended
source flow/$level/clock.tcl
puts "spares: [llength [read_names spares_rerouted.txt]] nets routed in all"
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins

save_stage final
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v
