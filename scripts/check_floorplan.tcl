set level $::env(LEVEL)
set database $::env(DB)
source flow/lib/config.tcl
source flow/$level/setup.tcl
apply_outline
read_db $database

set block [ord::get_db_block]
set dbu_per_micron [$block getDbUnitsPerMicron]
set failures 0

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu_per_micron}]
}

proc limits_value {key} {
  set handle [open signoff/$::level.limits.toml]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key\\s*=\\s*\"?(\[^\"\\s\]+)\"?" $text -> value]} {
    error "signoff/$::level.limits.toml has no $key"
  }
  return $value
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# TARGETS
# From the specification: chains of at most 280 flops, a north margin of 2% of
# the top's height plus 2 um at every level and in both outlines, partition
# utilization 51% at RTL freeze, channels between partitions at most 12 um. The
# reduced outline gives up rows instead of its margin, and its utilization may
# rise to 56%.
set chain_limit 280
set die [$block getDieArea]
set core [$block getCoreArea]
set strip_target [expr {0.02 * $top_die_height + 2.0}]
set utilization_target(pca_slice) {49.0 53.0}
if {$outline eq "reduced"} {
  set utilization_target(pca_slice) {49.0 56.0}
}
set strip_bottom [expr {[um [$die yMax]] - $strip_target}]
set channel_limit 12.0
set top_layer [limits_value top_layer]
set top_supply_layer [limits_value top_supply_layer]

# FLOW SETTINGS
expect {$scan_chain_limit <= $chain_limit} "flow chain limit $scan_chain_limit is at most $chain_limit"
expect {[lindex $routing_layers 1] eq $top_layer} \
  "flow routes signals up to [lindex $routing_layers 1], the limit is $top_layer"
expect {$north_strip >= $strip_target - 0.0005} \
  [format "flow keeps a north strip of %.2f um, the target is %.2f um" $north_strip $strip_target]
set groups {}
foreach {group chains clock first_port} $scan_groups {
  dict set groups $group [list $chains $clock $first_port]
}
if {$level eq "pca_slice"} {
  expect {[dict get $groups core] eq [list [rtl_define PCA_SLICE_CHAINS] clk_core 0]} \
    "slice chains match PCA_SLICE_CHAINS on clk_core"
} else {
  set core_chains [rtl_define PCA_TOP_CORE_CHAINS]
  expect {[dict get $groups core] eq [list $core_chains clk_core 0]} \
    "top core chains match PCA_TOP_CORE_CHAINS on clk_core"
  expect {[dict get $groups bus] eq [list [rtl_define PCA_TOP_BUS_CHAINS] clk_bus $core_chains]} \
    "top bus chains match PCA_TOP_BUS_CHAINS on clk_bus"
}

# UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
if {[info exists utilization_target($level)]} {
  lassign $utilization_target($level) low high
  expect {$utilization >= $low && $utilization <= $high} \
    [format "utilization %.1f%% within %.0f to %.0f%%" $utilization $low $high]
} else {
  puts [format "note  utilization %.1f%% (no target at this level)" $utilization]
}

# NORTH STRIP
# A slice reaches into the top's strip and keeps the same strip free inside,
# which its own check shows.
set in_strip {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    continue
  }
  if {[um [[$inst getBBox] yMax]] > $strip_bottom + 0.0005} {
    lappend in_strip [$inst getName]
  }
}
expect {[llength $in_strip] == 0} \
  "no instance above y = [format %.2f $strip_bottom] um ([llength $in_strip] found: [lrange $in_strip 0 2])"

# Pins keep the base's coordinates, so in the reduced outline they stay out of
# the 2 um that the base kept beyond the strip, not out of the whole margin.
set pin_strip_bottom $strip_bottom
if {$outline eq "reduced"} {
  set pin_strip_bottom [expr {$strip_bottom + $outline_strip}]
}
set pins_in_strip {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [um [$box yMax]] > $pin_strip_bottom} {
        lappend pins_in_strip [$bterm getName]
      }
    }
  }
}
expect {[llength $pins_in_strip] == 0} \
  [format "no pin above y = %.2f um (%d found)" $pin_strip_bottom [llength $pins_in_strip]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Memories have their pins on the west edge of the master: R0 keeps them west,
# MY turns them east. The edge must face free core, never a macro or the core edge.
set halo [expr {round($macro_halo * $dbu_per_micron)}]
foreach inst $macros {
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  if {![string match fakeram* [$master getName]]} {
    continue
  }
  set orientation [$inst getOrient]
  expect {$orientation in {R0 MY}} "$name stands upright ($orientation)"
  if {$orientation eq "MY"} {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  } else {
    set front [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]]
  }
  set blocked [expr {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]}]
  foreach other $macros {
    if {$other ne $inst && [overlaps $front [corners [$other getBBox]]]} {
      set blocked 1
    }
  }
  expect {!$blocked} "$name faces free core with its pins"
}

if {$level eq "pca_slice"} {
  set banks_of_lane {}
  foreach inst $macros {
    if {[regexp -- $lane_expression [$inst getName] -> lane]} {
      dict lappend banks_of_lane $lane $inst
    }
  }
  dict for {lane pair} $banks_of_lane {
    set by_x [lsort -integer -index 1 [lmap bank $pair {list $bank [[$bank getBBox] xMin]}]]
    set west [lindex $by_x 0 0]
    set east [lindex $by_x end 0]
    expect {[llength $pair] == 2 && [$west getOrient] eq "MY" && [$east getOrient] eq "R0" &&
            [[$west getBBox] yMin] == [[$east getBBox] yMin]} \
      "lane $lane's banks face each other across their channel"
  }
}

if {$level eq "kernite_pca"} {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "pca_slice"} {
      lappend slices [list $inst [[$inst getBBox] xMin]]
    }
  }
  set slices [lsort -integer -index 1 $slices]
  expect {[llength $slices] == 4} "four slices placed"
  set previous ""
  foreach entry $slices {
    set inst [lindex $entry 0]
    expect {[$inst getOrient] eq "R0"} "[$inst getName] keeps its pins on the south side"
    expect {[[$inst getBBox] yMax] == [$die yMax]} "[$inst getName] stands flush with the north edge"
    if {$previous ne ""} {
      set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
      expect {$gap <= $channel_limit} [format "channel west of %s is %.2f um" [$inst getName] $gap]
    }
    set previous $inst
  }
}

# KEEP-OUTS
# No cell inside a memory halo. Only a legalized placement, with every cell on
# a row site, can be held to this; a global placement is reported as not judged.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set legalized 1
foreach cell [$block getInsts] {
  if {![[$cell getMaster] isBlock] && ([lindex [$cell getOrigin] 0] - [$core xMin]) % $site_width != 0} {
    set legalized 0
    break
  }
}
if {$legalized} {
  set intruders 0
  foreach inst $macros {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set zone [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
      [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
    foreach cell [$block getInsts] {
      if {![[$cell getMaster] isBlock] && [$cell isPlaced] && [overlaps $zone [corners [$cell getBBox]]]} {
        incr intruders
      }
    }
  }
  expect {$intruders == 0} "no cell inside a memory halo ($intruders found)"
} else {
  puts "note  memory halos not judged: the cells are not legalized yet"
}

# PIN SIDES
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set misplaced {}
set top_level [layer_number $top_layer]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  set side [pin_side $bterm]
  if {$level eq "pca_slice"} {
    set wanted south
  } elseif {[string match fe_out* $name]} {
    set wanted east
  } else {
    set wanted west
  }
  if {$side ne $wanted} {
    lappend misplaced "$name ($side)"
  }
  foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
      lappend high_pins $name
    }
  }
}
expect {[llength $misplaced] == 0} "every pin on its side ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
expect {[llength $high_pins] == 0} "no signal pin above $top_layer"

if {$level eq "kernite_pca"} {
  set spine_top [tcl::mathfunc::min {*}[lmap entry $slices {[[lindex $entry 0] getBBox] yMin}]]
  set high 0
  set unmatched 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(s_axis|m_axis|fe_in)} $name] &&
        [[[lindex [$bterm getBPins] 0] getBBox] yMax] > $spine_top} {
      incr high
    }
    if {[regexp {^fe_in\[(\d+)\]$} $name -> bit]} {
      set partner [$block findBTerm "fe_out\[$bit\]"]
      set y_in [[[lindex [$bterm getBPins] 0] getBBox] yCenter]
      set y_out [[[lindex [$partner getBPins] 0] getBBox] yCenter]
      if {$y_in != $y_out} {
        incr unmatched
      }
    }
  }
  expect {$high == 0} "stream and fe_in pins below the slices ($high above)"
  expect {$unmatched == 0} "each fe_out pin at its fe_in pin's height ($unmatched differ)"
}

# MACROS AND DIE OF THE BASE
# In the reduced outline the core gives up whole rows below the kept margin.
# Every macro keeps its x and orientation in the base's final database, and
# its height there or that height lowered by the rows given up, as the slice's
# banks are. Its pins are compared with the base's by the frozen pins check of
# the reduced outline's sign-off configuration, not here.
if {$outline eq "reduced"} {
  if {![file exists $base_database]} {
    puts "FAIL  base database $base_database is missing"
    incr failures
  } else {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $base_database
    set base_block [[$base_db getChip] getBlock]
    set rows_given_up [expr {[[$base_block getCoreArea] yMax] - [$core yMax]}]
    set macros_moved {}
    set macros_lowered 0
    foreach base_inst [$base_block getInsts] {
      if {[[$base_inst getMaster] isBlock]} {
        set inst [$block findInst [$base_inst getName]]
        if {$inst eq "NULL"} {
          lappend macros_moved [$base_inst getName]
          continue
        }
        lassign [$base_inst getLocation] base_x base_y
        lassign [$inst getLocation] x y
        if {$y == $base_y - $rows_given_up && $rows_given_up > 0} {
          incr macros_lowered
        } elseif {$y != $base_y} {
          lappend macros_moved [$base_inst getName]
        }
        if {$x != $base_x || [$inst getOrient] ne [$base_inst getOrient]} {
          lappend macros_moved [$base_inst getName]
        }
      }
    }
    expect {[llength $macros_moved] == 0} \
      [format "%d macros at the base's x and orientation, %d lowered with the rows by %.2f um (%d elsewhere)" \
        [llength $macros] $macros_lowered [um $rows_given_up] [llength $macros_moved]]
    set base_die [$base_block getDieArea]
    set given_up [um [expr {[$base_die yMax] - [$die yMax]}]]
    expect {[$die dx] == [$base_die dx] && $given_up >= $outline_strip && $given_up < $outline_strip + 0.001} \
      [format "die %.3f x %.3f um gives up %.3f um of the base's height, the strip is %.5f um" \
        [um [$die dx]] [um [$die dy]] $given_up $outline_strip]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    expect {$rows_given_up >= 0 && $rows_given_up % $row_height == 0} \
      [format "core north edge at %.3f um, %d whole rows below the base's" [um [$core yMax]] \
        [expr {$rows_given_up / $row_height}]]
  }
}

# SUPPLY LAYERS
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
expect {[dict exists $supply_layers $top_supply_layer]} "supply grid reaches $top_supply_layer"
foreach name [dict keys $supply_layers] {
  expect {[layer_number $name] <= [layer_number $top_supply_layer]} "supply layer $name within $top_supply_layer"
}

# SCAN CHAINS
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq ""} {
        return ""
      }
    }
  }
  return ""
}

# Follows SI pins from a scan input. A flop's QN net leads to the next SI or to
# the scan output, possibly through buffers and inverters added by repair.
proc scan_successor {net index} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {none ""}
}

proc trace_chain {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {[llength $flops] <= 10000} {
    lassign [scan_successor $net $index] kind object
    if {$kind ne "flop"} {
      break
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }
  return [list $flops [expr {$kind eq "port"}]]
}

set chained 0
foreach {group chains clock first_port} $scan_groups {
  for {set index $first_port} {$index < $first_port + $chains} {incr index} {
    lassign [trace_chain $index] flops ends_at_port
    set length [llength $flops]
    incr chained $length
    set clocks [lsort -unique [lmap flop $flops {clock_port $flop}]]
    set last_name [expr {$length > 0 ? [[lindex $flops end] getName] : ""}]
    set bad_end 0
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern $last_name]} {
        set bad_end 1
      }
    }
    expect {$length > 0 && $length <= $chain_limit && $ends_at_port && $clocks eq [list $clock] && !$bad_end} \
      "chain $index ($group): $length flops on {$clocks}, ends at scan_out\[$index\]: $ends_at_port"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
expect {$chained == $scan_flops} "every scan flop is on a chain ($chained of $scan_flops)"

# VERDICT
if {$failures > 0} {
  puts "check_floorplan: $failures failed on $database"
  exit 1
}
puts "check_floorplan: passed on $database"
