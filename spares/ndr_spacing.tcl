read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set search_um [expr {[info exists ::env(SEARCH)] ? $::env(SEARCH) : 1.0}]
set search [expr {round($search_um * $units)}]

proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

proc box_um {box} {
  return "([join [lmap value $box {um $value}] { }])"
}

proc touches {box windows} {
  lassign $box x_min y_min x_max y_max
  foreach window $windows {
    lassign $window w_x_min w_y_min w_x_max w_y_max
    if {$x_min <= $w_x_max && $x_max >= $w_x_min && $y_min <= $w_y_max && $y_max >= $w_y_min} {
      return 1
    }
  }
  return 0
}

# Edge to edge, and corner to corner where the boxes overlap in neither axis
proc spacing {a b} {
  lassign $a a_x_min a_y_min a_x_max a_y_max
  lassign $b b_x_min b_y_min b_x_max b_y_max
  set dx [expr {max(0, $b_x_min - $a_x_max, $a_x_min - $b_x_max)}]
  set dy [expr {max(0, $b_y_min - $a_y_max, $a_y_min - $b_y_max)}]
  return [expr {round(sqrt(double($dx) * $dx + double($dy) * $dy))}]
}

# Metal boxes of a via on its routing layers, at the via's origin
proc via_boxes {via} {
  global via_cache
  if {![info exists via_cache($via)]} {
    set via_cache($via) {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend via_cache($via) [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $via_cache($via)
}

proc add_via_boxes {result_name via x y kind} {
  upvar $result_name result
  foreach box [via_boxes $via] {
    lassign $box layer x_min y_min x_max y_max
    lappend result [list $layer $kind [expr {$x_min + $x}] [expr {$y_min + $y}] [expr {$x_max + $x}] \
      [expr {$y_max + $y}]]
  }
}

# Shapes of a net's routing as {layer kind x_min y_min x_max y_max}, kinds wire, patch and via. With windows,
# only the shapes that touch one of them are kept.
proc net_shapes {net windows} {
  global path_iterator path path_shape decoder
  set result {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $result
  }
  set reach {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$reach eq ""} {
        set reach $box
      } else {
        set reach [list [expr {min([lindex $reach 0], [lindex $box 0])}] [expr {min([lindex $reach 1], [lindex $box 1])}] \
          [expr {max([lindex $reach 2], [lindex $box 2])}] [expr {max([lindex $reach 3], [lindex $box 3])}]]
      }
      if {[llength $windows] > 0 && ![touches $box $windows]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        add_via_boxes result $via [$point getX] [$point getY] via
      } else {
        lappend result [list [[$path_shape cget -layer] getName] wire {*}$box]
      }
    }
  }

  # Patches are RECT entries of the wire, which the path iterator skips and the Tcl decoder cannot return, so their
  # offsets are read from the raw wire data and placed at the decoder's current point. Patches lie within a few
  # hundred nanometres of a wire, so a net whose wires stay a micron away from every window is not decoded.
  set rects {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rects $index
    }
  }
  if {[llength $rects] == 0} {
    return $result
  }
  if {[llength $windows] > 0 && ![touches [list [expr {[lindex $reach 0] - $::units}] \
      [expr {[lindex $reach 1] - $::units}] [expr {[lindex $reach 2] + $::units}] \
      [expr {[lindex $reach 3] + $::units}]] $windows]} {
    return $result
  }
  $decoder begin $wire
  set point {0 0}
  set seen 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set index [lindex $rects $seen]
      incr seen
      for {set k 1} {$k <= 3} {incr k} {
        if {([$wire getOpcode [expr {$index + $k}]] & 0x1f) != 11} {
          error "net [$net getName]: RECT at $index is not followed by three operands"
        }
      }
      lassign $point x y
      set box [list [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
        [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
      if {[llength $windows] == 0 || [touches $box $windows]} {
        lappend result [list [[$decoder getLayer] getName] patch {*}$box]
      }
    }
  }
  if {$seen != [llength $rects]} {
    error "net [$net getName]: the decoder returned $seen of [llength $rects] patches"
  }
  return $result
}

set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set decoder [odb::new_dbWireDecoder]

# NETS TO MEASURE
set handle [open $::env(NETS)]
set listed [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]
close $handle
if {[llength $listed] == 0} {
  error "no nets in $::env(NETS)"
}
set measured {}
set missing {}
foreach name $listed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
  } elseif {[$net getNonDefaultRule] ne "NULL"} {
    lappend measured $net listed
  }
}
set listed_ndr [expr {[llength $measured] / 2}]

# A net named in EXTRA_NETS is measured as well and marked as one that the ECO did not route.
set named {}
if {[info exists ::env(EXTRA_NETS)]} {
  set named [lsearch -all -inline -not [split [string trim $::env(EXTRA_NETS)]] {}]
}
set named_absent {}
foreach name $named {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend named_absent $name
  } elseif {[lsearch -exact $listed $name] < 0} {
    lappend measured $net named
  }
}

# SHAPES OF THE MEASURED NETS
set windows {}
foreach {net origin} $measured {
  set shapes($net) [net_shapes $net {}]
  set boxes [lmap shape $shapes($net) {lrange $shape 2 5}]
  if {[llength $boxes] == 0} {
    continue
  }
  lassign [lindex $boxes 0] x_min y_min x_max y_max
  foreach box $boxes {
    lassign $box a b c d
    set x_min [expr {min($x_min, $a)}]
    set y_min [expr {min($y_min, $b)}]
    set x_max [expr {max($x_max, $c)}]
    set y_max [expr {max($y_max, $d)}]
  }
  lappend windows [list [expr {$x_min - $search}] [expr {$y_min - $search}] [expr {$x_max + $search}] \
    [expr {$y_max + $search}]]
}

# NEIGHBOURS
# Every net's wires, patches and vias, and every special wire and special via, that touch a measured net's area,
# keyed by layer as {net kind box}
set neighbour_count 0
if {[llength $windows] > 0} {
  foreach net [$block getNets] {
    set name [$net getName]
    foreach shape [net_shapes $net $windows] {
      lappend neighbours([lindex $shape 0]) [list $name [lindex $shape 1] [lrange $shape 2 5]]
      incr neighbour_count
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        if {![touches $box $windows]} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          set via_shapes {}
          add_via_boxes via_shapes $via $x $y {special via}
          foreach shape $via_shapes {
            if {[touches [lrange $shape 2 5] $windows]} {
              lappend neighbours([lindex $shape 0]) [list $name [lindex $shape 1] [lrange $shape 2 5]]
              incr neighbour_count
            }
          }
        } else {
          lappend neighbours([[$sbox getTechLayer] getName]) [list $name special $box]
          incr neighbour_count
        }
      }
    }
  }
}

# Cell pins and obstructions are not read, so a macro in the area is named for a check of its pins apart.
set macros {}
foreach inst [$block getInsts] {
  if {[string match BLOCK* [[$inst getMaster] getType]]} {
    set box [$inst getBBox]
    if {[touches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $windows]} {
      lappend macros [$inst getName]
    }
  }
}

# REPORT
set report [open $::env(OUT) w]
proc out {line} {
  puts $::report $line
}
out "database $::env(DB)"
out "listed nets $::env(NETS): [llength $listed], [llength $missing] not in the database, $listed_ndr with a non-default rule"
foreach name $missing {
  out "  not in the database: $name"
}
foreach name $named_absent {
  out "named net not in the database: $name"
}
out "search distance [um $search] um, shapes of other nets in the search areas: $neighbour_count"
out "macros in the search areas: [expr {[llength $macros] > 0 ? [join $macros { }] : {none}}]"
out "other nets' shapes measured: wires, patches and vias of signal and clock nets, special wires and special vias;\
  cell pins and obstructions are not measured"
puts "ndr_spacing: $::env(DB): $listed_ndr of [llength $listed] listed nets carry a non-default rule"

foreach {net origin} $measured {
  set rule [$net getNonDefaultRule]
  out ""
  out "net [$net getName]"
  if {$origin eq "listed"} {
    out "  routed by the ECO (listed), rule [$rule getName]"
  } else {
    out "  named, not in the list of nets that the ECO routed, rule [$rule getName]"
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      out [format "  rule %-4s width %s spacing %s, LEF width %s spacing %s" [$layer getName] \
        [um [$layer_rule getWidth]] [um [$layer_rule getSpacing]] [um [$layer getWidth]] [um [$layer getSpacing]]]
    }
  }

  # Nearest other shape of each wire segment and patch
  set name [$net getName]
  set layers {}
  foreach shape $shapes($net) {
    lassign $shape layer_name kind
    if {$kind eq "via"} {
      continue
    }
    set box [lrange $shape 2 5]
    set nearest {}
    if {[info exists neighbours($layer_name)]} {
      foreach neighbour $neighbours($layer_name) {
        lassign $neighbour other other_kind other_box
        if {$other eq $name} {
          continue
        }
        set distance [spacing $box $other_box]
        if {$distance <= $search && ($nearest eq "" || $distance < [lindex $nearest 0])} {
          set nearest [list $distance $other $other_kind $other_box]
        }
      }
    }
    if {[lsearch -exact $layers $layer_name] < 0} {
      lappend layers $layer_name
    }
    lappend measured_shapes($name,$layer_name) [list $kind $box $nearest]
  }

  foreach layer_name [lsort -dictionary $layers] {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    set rule_spacing [expr {$layer_rule eq "NULL" ? "" : [$layer_rule getSpacing]}]
    set lef_spacing [$layer getSpacing]
    set wires 0
    set patches 0
    set below_rule 0
    set below_lef 0
    set alone 0
    set smallest {}
    foreach entry $measured_shapes($name,$layer_name) {
      lassign $entry kind box nearest
      incr [expr {$kind eq "wire" ? "wires" : "patches"}]
      if {$nearest eq ""} {
        incr alone
        out "  $layer_name $kind [box_um $box]: no other shape within [um $search] um"
        continue
      }
      lassign $nearest distance other other_kind other_box
      out "  $layer_name $kind [box_um $box]: [um $distance] um to $other_kind of $other [box_um $other_box]"
      if {$rule_spacing ne "" && $distance < $rule_spacing} {
        incr below_rule
      }
      if {$distance < $lef_spacing} {
        incr below_lef
      }
      if {$smallest eq "" || $distance < [lindex $smallest 0]} {
        set smallest [list $distance $box $other $other_kind $other_box]
      }
    }
    set rule_text [expr {$rule_spacing eq "" ? "none" : "[um $rule_spacing] um"}]
    if {$smallest eq ""} {
      set smallest_text "none within [um $search] um"
    } else {
      lassign $smallest distance box other other_kind other_box
      set smallest_text "[um $distance] um, segment [box_um $box] to $other_kind of $other [box_um $other_box]"
    }
    set line "$layer_name: rule spacing $rule_text, LEF spacing [um $lef_spacing] um, $wires wires and $patches patches,\
      smallest $smallest_text, below the rule $below_rule, below LEF $below_lef, none within [um $search] um $alone"
    out "  layer $line"
    puts "ndr_spacing: $name ($origin) $line"
  }
}
if {[llength $measured] == 0} {
  out ""
  out "no measured net"
  puts "ndr_spacing: no measured net"
}
close $report
