# SETUP REPAIR ON THE EXTRACTED WIRES
# Functional mode only: scan_en is held at 0 meanwhile, since sign-off holds it
# by case analysis in both modes and its one-period bound is the flow's own.
proc functional_setup_misses {} {
  set_case_analysis 0 [get_ports scan_en]
  set misses [llength [find_timing_paths -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]]
  unset_case_analysis [get_ports scan_en]
  return $misses
}

# With no miss, nothing is run. The ECO holds every cell that stood before its
# edits in place, so the cells that the repair resizes are legalized here with
# the new ones while every other cell stays where it is. The hold buffers that
# the ECO has just put at endpoints are kept (-skip_buffer_removal).
proc repair_functional_setup {margin_ps} {
  set misses [functional_setup_misses]
  puts "eco: $misses functional setup endpoints below 0 ps"
  if {$misses == 0} {
    return
  }
  set masters [dict create]
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $margin_ps
  unset_case_analysis [get_ports scan_en]
  puts "eco: [functional_setup_misses] functional setup endpoints below 0 ps after repair"

  set held [dict create]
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
