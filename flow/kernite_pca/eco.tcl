# HOLD MARGIN
set eco_hold_margin_ps 10

# LEVEL EDITS
# Setup repair on the extracted wires, in functional mode. On r08's routed top
# the extracted wires read up to 72 ps worse than the global-route estimate on
# the formatter's beat multiplexer (send_cell to m_axis_tdata, -78.0 ps) and the
# pruning unit's set history (-21.0 ps). scan_en is held at 0 meanwhile: its
# one-period bound over 5,000 scan-enable pins is the flow's own, and sign-off
# holds scan_en by case analysis in both modes. The hold buffers that the ECO
# has just put at endpoints are kept (-skip_buffer_removal).
proc functional_setup_misses {} {
  set_case_analysis 0 [get_ports scan_en]
  set misses [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]]
  unset_case_analysis [get_ports scan_en]
  return $misses
}

proc eco_has_edits {} {
  global block_pin_slew_limit_ps
  set misses [functional_setup_misses]
  set block_pins [llength [block_pins_over_slew $block_pin_slew_limit_ps]]
  puts "eco: $misses functional setup endpoints below 0 ps, $block_pins block input pins over $block_pin_slew_limit_ps ps"
  return [expr {$misses + $block_pins > 0}]
}

# SLEW REPAIR
# The slices stand flush with the north edge, and the top has no east-west layer
# above them (M2, M4 and M6 belong to the slices, M7 runs north-south). A net
# from the scan and control pins on the west edge therefore runs along the
# slices' north margin or round through the spine: r12's scan_in[103] reached
# u_slice_3 over 670 um of M2 and M3. repair_design places its buffers on a
# straight line across the slices, so they were legalized into the channels,
# and its BUFx2 drove 130 um on either side (589 ps against 320 ps at SS in
# r12). Each load pin over its limit gets buffers along its routed wire instead.
# The slices' input pins are held to the cells' 320 ps, since their timing views
# carry no limit (r12 read 1,719 ps at u_slice_3/scan_in[19]).
source flow/lib/route_buffers.tcl
set block_pin_slew_limit_ps 320
set route_buffer_cell BUFx12f_ASAP7_75t_L
set route_buffer_spacing_um 60
set route_buffer_longest_um 140

# Routing the block again moves wires that the ECO does not touch: in r14 three
# pins at 262 to 311 ps before it read 339 to 435 ps after it. So every load
# above 80% of its limit is buffered. A net with more such loads than a few is
# split into groups of nearby loads instead (r14: 60 loads of net14628 read up to
# 334 ps at FF after the ECO).
set route_buffer_slew_target_ps 256
set route_buffer_group_size 12

proc eco_electrical_repair {} {
  global out block_pin_slew_limit_ps route_buffer_cell route_buffer_spacing_um route_buffer_longest_um
  global route_buffer_slew_target_ps route_buffer_group_size
  set_max_transition $route_buffer_slew_target_ps [current_design]
  set obstacles [placement_obstacles [dbu 1.0]]
  set pins [concat [slew_violating_loads $out/eco_slew_before.txt] \
    [block_pins_over_slew $route_buffer_slew_target_ps]]
  set_max_transition $block_pin_slew_limit_ps [current_design]

  # A wire that crosses a slice and is longer than a buffered crossing is
  # buffered whatever its slew, because the new route can put it on other
  # layers. In r16, net20192 kept its 175 um across slice 1, but its wire went
  # from 22.9 to 29.8 fF and place15184/A from 216 to 324 ps.
  set crossing [long_crossing_loads $route_buffer_longest_um $obstacles]
  puts "eco: [llength $crossing] load pins beyond $route_buffer_longest_um um of wire across a slice"
  set pins [lsort -unique -command compare_pin_names [concat $pins $crossing]]
  set loads_of_net [dict create]
  foreach pin $pins {
    dict lappend loads_of_net [get_full_name [get_nets -of_objects $pin]] $pin
  }

  set ::route_buffer_count 0
  set ::route_head_buffer_count 0
  set along 0
  set grouped 0
  dict for {net loads} $loads_of_net {
    if {[llength $loads] > 3} {
      incr grouped [llength [buffer_load_groups $loads $route_buffer_cell $route_buffer_group_size eco_slew]]
      puts "eco: $net, [llength $loads] loads to buffer, split into groups"
      continue
    }
    foreach pin $loads {
      incr along [llength [buffer_load_along_route $pin $route_buffer_cell $route_buffer_spacing_um \
        $route_buffer_longest_um 10 $obstacles eco_slew]]
    }
  }
  puts "eco: [llength $pins] load pins on [dict size $loads_of_net] nets,\
    $along buffers along routed wires ($::route_head_buffer_count beside a driver) and $grouped for groups of loads"
}

proc compare_pin_names {a b} {
  return [string compare [get_full_name $a] [get_full_name $b]]
}

# The ECO holds every cell that stood before its edits in place; a cell that the
# repair resized would then overlap its neighbour (DPL-0033 in the first run).
# So the resized cells are legalized here, with the new ones, while every other
# cell stays where it is.
#
# Hold into the slices is mended to a wider margin first. With the top's wires
# stitched into the slices, flat timing of r12 read -1.8 ps at FF from
# u_spine_stage_3/slice_hyp_data[14]_reg into slice 3, where the views read
# +17.0 ps: the clock reaches the slice's pin with a 57 ps slew, and the view
# was written with an ideal one.
set slice_edge_hold_margin_ps 30

proc eco_edits {} {
  global slice_edge_hold_margin_ps
  set deficits [dict create]
  dict for {pin deficit} [hold_deficits $slice_edge_hold_margin_ps] {
    set master [[[sta::sta_to_db_pin [get_pins [string map {[ \[ ] \]} $pin]]] getInst] getMaster]
    if {[$master isBlock]} {
      dict set deficits $pin $deficit
    }
  }
  puts "eco: [dict size $deficits] slice input pins below $slice_edge_hold_margin_ps ps of hold"
  mend_hold $deficits

  set masters [dict create]
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 0
  unset_case_analysis [get_ports scan_en]
  puts "eco: [functional_setup_misses] functional setup endpoints below 0 ps after repair"

  set held {}
  set resized 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    dict set held $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst [[block] getInsts] {
    if {[dict exists $held [$inst getName]]} {
      $inst setPlacementStatus [dict get $held [$inst getName]]
    }
  }
  puts "eco: $resized cells resized by the setup repair, legalized with the new cells"
}

# ROUTING
# The ECO keeps the global routes of every net that it does not touch, so the
# detailed route follows the topology that was judged before the edits. A full
# new global route in r08 moved long nets that the ECO never touched and gave
# 85 new slew misses. Extraction in this session leaves the routed wires
# unreadable to the detailed router (over 30,000 false markers in a 40 x 30 um
# window of r08's top), so every signal wire is removed and routed again along
# the kept guides.
set_global_routing_layer_adjustment [join $routing_layers -] $route_adjustment
global_route -start_incremental

proc eco_route {} {
  global out
  global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
