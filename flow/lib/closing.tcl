# CLOSING PASS
# The reduced outline's ECO stage ends with this pass on its own result. The
# reduced top of r17 left its ECO with every flow figure met and failed
# sign-off on three items that the flow did not measure or read a little low:
# the skew of the port registers of clk_core (49.1 ps against 47.2 ps, four
# leaf nets of the m_axis_tdata registers hung on a later branch than their
# neighbours), the clock slew of one register (73.4 ps against 60 ps at TT, on
# a trunk net of 115 um) and the slew of one data pin (331 ps against 320 ps at
# SS, a BUFx3 driving 131 um along the slice's north margin). The ECO mends
# slew on the wires routed before it and then routes the block again, so a
# slew that the new wires break is seen first here. Each is mended
# here by rule, with a margin below the limit, on parasitics extracted from the
# routed wires:
#   - port skew: a leaf buffer whose port registers lie beyond the aim moves to
#     a nearby net of its clock whose driver arrival brings them back;
#   - clock slew at TT: a register clock pin over the aim moves to a nearby net
#     of its clock with nearly its own arrival, or over the limit gets a clock
#     buffer;
#   - data slew at SS: a load over the aim is buffered along its routed wire.
# Only the nets whose pins change are routed again; the rest of the routing
# stands. With nothing beyond an aim, the ECO's database passes on unchanged.
#
# Two sessions (CLOSING_STEP): "find" measures on extracted parasitics and
# writes the edits, by name, to closing_edits.tcl; "route" applies them to the
# ECO's database as read, routes and saves it. They are apart because
# extraction alters the routed wires held in memory: a detailed route after it
# in the same session read 422,446 markers at a fifth of its first pass on r17's
# reduced top, where one from a fresh session read 125.

source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/extract.tcl
source flow/lib/scan.tcl
source flow/lib/route_buffers.tcl
source flow/lib/clock_tree.tcl

set ::clock_tree_built 1

# AIMS
# Sign-off allows 5% of the period between a port register and the port
# reference (the mean arrival at all the clock's registers, as in the SDC), 60
# ps of clock slew at TT and 320 ps of data slew at SS. Clock slew is read at
# TT as sign-off reads it: at SS one pin of r17 read 67.1 ps that read under
# 60 ps at TT, and the BUFx4 that a first version put at it cost 9.1 ps of
# hold. A clock pin over 55 ps moves to another net if one is near in arrival;
# only a pin over 60 ps gets a buffer. Data slew reads alike in the flow and at
# sign-off (331.3 ps at the top's pin; 303.1 ps against 298.2 ps at the reduced
# slice's worst). The reduced slice of r17 lies within every aim (port skew
# 39.1 ps, clock slew 31.8 ps at TT, data slew 303.1 ps in the flow).
set closing_port_skew_share 0.045
set closing_clock_slew_ps 55
set closing_clock_limit_ps 60
set closing_data_slew_ps 310
set closing_reach_um 30
set closing_clock_move_ps 10
set closing_clock_buffer_cell BUFx4_ASAP7_75t_L
set closing_buffer_cell BUFx12f_ASAP7_75t_L
set closing_buffer_spacing_um 60
set closing_buffer_longest_um 140

# The find step loads the typical corner beside the flow's two, since sign-off
# judges clock slew there.
set step $::env(CLOSING_STEP)
if {$step eq "find"} {
  read_db $out/eco_before_closing.odb
  define_corners slow fast typical
  foreach corner {slow fast typical} {
    foreach lib [kit_libs $corner {L SL}] {
      read_liberty -corner $corner $lib
    }
    foreach macro $memory_macros {
      read_liberty -corner $corner [kit_macro_lib $macro]
    }
    foreach block $hardened_blocks {
      read_liberty -corner $corner [level_build $block]/views/${block}_$corner.lib
    }
  }
  apply_dont_use
  read_flow_sdc
  setup_parasitics
} else {
  load_stage eco_before_closing
}
source flow/$level/clock.tcl

# PORT REGISTERS
# Registers of a clock at the end of a timed path from an input port, or at
# the start of one to an output port; the scan ports are left out, as in func
# mode.
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {![[$inst getMaster] isBlock] && [regexp {^(DFF|SDF|DHL|DLL)} $master]}]
}

# The timing graph's pin of a database pin
proc sta_pin {iterm} {
  return [get_pins [string map {[ \[ ] \]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
}

proc clock_names {object} {
  return [lmap clock [get_property $object clocks] {get_name $clock}]
}

proc port_registers {clock} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {![string match scan_* $name] && $name ne "test_mode" && [get_clocks -quiet $name] eq ""} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    lappend pins [get_property $path startpoint]
  }
  set names [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![is_register $inst]} {
      continue
    }
    set clock_pin [sta_pin [$inst findITerm CLK]]
    if {$clock ni [clock_names $clock_pin]} {
      continue
    }
    dict set names [$inst getName] $clock_pin
  }
  return [dict values $names]
}

# The largest distance of a port register's arrival from the port reference,
# the mean arrival at all registers of the clock, in ps at the slow corner (the
# latest arrivals), and each port register's distance.
proc port_skew {clock clock_pins} {
  set mean [mean_register_arrival $clock]
  set arrivals {}
  foreach pin $clock_pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set worst 0.0
  set offsets {}
  foreach pin $clock_pins arrival $arrivals {
    lappend offsets [list $pin [expr {$arrival - $mean}]]
    set worst [expr {max($worst, abs($arrival - $mean))}]
  }
  return [list $worst $mean $offsets]
}

proc driver_arrival {net} {
  return [get_property [sta_pin [net_driver $net]] arrival_max_rise]
}

# The free-running nets of a clock, driven by a buffer, with a pin within reach
# of an instance, each {net predicted shift}, where the shift is the change of
# the driver arrival against the instance's own net.
proc clock_moves {clock inst current reach_um} {
  lassign [pin_center $inst] x y
  set here [driver_arrival $current]
  set moves {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $current} {
      continue
    }
    set driver [net_driver $net]
    if {![string match *dbITerm $driver] || [$driver getInst] eq $inst
        || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![free_running $net $clock]} {
      continue
    }
    set near 0
    foreach iterm [$net getITerms] {
      lassign [pin_center [$iterm getInst]] px py
      if {abs($px - $x) + abs($py - $y) <= [dbu $reach_um]} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    lappend moves [list $net [expr {[driver_arrival $net] - $here}]]
  }
  return $moves
}

# Each mend_ procedure finds its items and records the edits that mend them.
proc mend_port_skew {clock} {
  global closing_port_skew_share closing_reach_um
  set period [get_property [get_clocks $clock] period]
  set aim [expr {$closing_port_skew_share * $period}]
  set pins [port_registers $clock]
  lassign [port_skew $clock $pins] worst mean offsets
  puts [format "closing: %s, %d port registers, skew %.1f ps (aim %.1f ps)" $clock [llength $pins] $worst $aim]
  if {$worst <= $aim} {
    return 0
  }
  # The registers beyond the aim, by the leaf buffer that drives their clock
  set groups [dict create]
  foreach entry $offsets {
    lassign $entry pin offset
    if {abs($offset) > $aim} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver [net_driver $net]
      if {![string match *dbITerm $driver] || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        fail "[get_full_name $pin] is beyond the port skew aim on a net that no clock buffer drives"
      }
      dict lappend groups [[$driver getInst] getName] $offset
    }
  }
  set moved 0
  dict for {name group_offsets} $groups {
    set buffer [[block] findInst $name]
    set offset [expr {[tcl::mathop::+ {*}$group_offsets] / [llength $group_offsets]}]
    set input [input_iterm $buffer]
    set current [$input getNet]
    # The smallest move that brings them within the aim, else the nearest
    set best {}
    foreach move [clock_moves $clock $buffer $current $closing_reach_um] {
      lassign $move net shift
      set left [expr {abs($offset + $shift)}]
      set rank [expr {$left <= $aim ? abs($shift) : 1e6 + $left}]
      if {$best eq {} || $rank < [lindex $best 3]} {
        set best [list $net $shift $left $rank]
      }
    }
    if {$best eq {} || [lindex $best 2] >= abs($offset)} {
      fail "no net of $clock within $closing_reach_um um brings the port registers of $name closer to the mean"
    }
    lassign $best net shift left rank
    lappend ::closing_edits [list closing_connect $name [[$input getMTerm] getName] [$net getName]]
    incr moved
    puts [format "closing: %s (%d port registers %+.1f ps off the mean) moved from %s to %s, %+.1f ps" \
      $name [llength $group_offsets] $offset [$current getName] [$net getName] $shift]
  }
  return $moved
}

# Register clock pins over a slew at the typical corner, each {pin slew}, read
# from the violator report with that slew as the design's limit
proc clock_pins_over_slew {limit_ps} {
  set_max_transition $limit_ps [current_design]
  set file $::out/closing_clock_slew.txt
  report_check_types -max_slew -violators -scenes typical > $file
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(\S+/CLK)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name slew]} {
      continue
    }
    set pin [get_pins [string map {[ \[ ] \]} $name]]
    if {[is_register [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
      lappend pins [list $pin $slew]
    }
  }
  close $handle
  return $pins
}

# A pin moves only where that changes its arrival by little; otherwise a clock
# buffer inserted at the pin gives it a sharp edge, a buffer's delay later.
proc mend_clock_slew {} {
  global closing_clock_slew_ps closing_clock_limit_ps closing_reach_um closing_clock_move_ps
  set pins [clock_pins_over_slew $closing_clock_slew_ps]
  puts "closing: [llength $pins] register clock pins over $closing_clock_slew_ps ps at TT"
  set index 0
  foreach entry $pins {
    lassign $entry pin slew
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set current [$iterm getNet]
    set clock [lindex [clock_names $pin] 0]
    set arrival [get_property $pin arrival_max_rise]
    set here [driver_arrival $current]
    set best {}
    foreach move [clock_moves $clock $inst $current $closing_reach_um] {
      lassign $move net shift
      # The pin's own arrival lies behind its net's wire; a leaf net adds little.
      set change [expr {$here + $shift - $arrival}]
      if {$best eq {} || abs($change) < abs([lindex $best 1])} {
        set best [list $net $change]
      }
    }
    if {$best ne {} && abs([lindex $best 1]) <= $closing_clock_move_ps} {
      lassign $best net change
      lappend ::closing_edits [list closing_connect [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      puts [format "closing: %s (%.1f ps) moved from %s to %s, %+.1f ps at the driver against its arrival" \
        [get_full_name $pin] $slew [$current getName] [$net getName] $change]
      continue
    }
    # A buffer delays the register, so only a pin over the limit gets one.
    if {$slew <= $closing_clock_limit_ps} {
      puts [format "closing: %s (%.1f ps) left, within the limit, with no move of %.0f ps or less" \
        [get_full_name $pin] $slew $closing_clock_move_ps]
      continue
    }
    lappend ::closing_edits [list closing_clock_buffer [$inst getName] [[$iterm getMTerm] getName] $index]
    puts [format "closing: %s (%.1f ps) to be buffered on %s (the nearest move changed its arrival by %s)" \
      [get_full_name $pin] $slew [$current getName] \
      [expr {$best eq {} ? "-" : [format "%+.1f ps" [lindex $best 1]]}]]
    incr index
  }
  return [llength $pins]
}

proc mend_data_slew {} {
  global closing_data_slew_ps closing_buffer_cell closing_buffer_spacing_um closing_buffer_longest_um
  set_max_transition $closing_data_slew_ps [current_design]
  report_check_types -max_slew -violators -scenes slow > $::out/closing_data_slew.txt
  set pins {}
  foreach pin [slew_violating_loads $::out/closing_data_slew.txt] {
    if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] ne "CLOCK"} {
      lappend pins $pin
    }
  }
  puts "closing: [llength $pins] data load pins over $closing_data_slew_ps ps at SS"
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lappend ::closing_edits [list closing_route_buffers [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  return [llength $pins]
}

# THE EDITS, applied in the route step
proc closing_connect {inst_name pin_name net_name} {
  set iterm [[[block] findInst $inst_name] findITerm $pin_name]
  $iterm disconnect
  $iterm connect [[block] findNet $net_name]
}

proc closing_clock_buffer {inst_name pin_name index} {
  global closing_clock_buffer_cell
  set iterm [[[block] findInst $inst_name] findITerm $pin_name]
  insert_buffer -buffer_cell $closing_clock_buffer_cell -load_pins [list [sta_pin $iterm]] \
    -buffer_name closing_clock_$index -net_name closing_clock_net_$index
  set net [$iterm getNet]
  $net setSigType CLOCK
  puts "closing: $inst_name/$pin_name buffered by [[[net_driver $net] getInst] getName]"
}

proc closing_route_buffers {inst_name pin_name} {
  global closing_buffer_cell closing_buffer_spacing_um closing_buffer_longest_um
  set iterm [[[block] findInst $inst_name] findITerm $pin_name]
  set added [buffer_load_along_route [sta_pin $iterm] $closing_buffer_cell $closing_buffer_spacing_um \
    $closing_buffer_longest_um 10 $::closing_obstacles closing_slew]
  puts "closing: $inst_name/$pin_name buffered along its wire by [llength $added]"
}

# Each net's pins, to find the nets that the edits change
proc net_pins {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# FIND
if {$step eq "find"} {
  extract_for_corners $out/closing_before.spef {slow fast typical}
  report_stage_timing closing_before
  set ::closing_edits {}
  set items 0
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    incr items [mend_port_skew $clock]
  }
  incr items [mend_clock_slew]
  incr items [mend_data_slew]
  set handle [open $out/closing_edits.tcl w]
  puts $handle "# Written by flow/lib/closing.tcl (find step): the closing pass's edits"
  foreach edit $::closing_edits {
    puts $handle $edit
  }
  close $handle
  puts "closing: $items items beyond an aim, [llength $::closing_edits] edits written"
  exit
}

# ROUTE
if {$step ne "route"} {
  fail "CLOSING_STEP is find or route, not $step"
}
set before [net_pins]
set standing {}
foreach inst [[block] getInsts] {
  dict set standing [$inst getName] [$inst getPlacementStatus]
}
set_global_routing_layer_adjustment [join $routing_layers -] $route_adjustment
global_route -start_incremental
set ::closing_obstacles [placement_obstacles [dbu 1.0]]
set ::route_head_buffer_count 0
set handle [open $out/closing_edits.tcl]
set edits [llength [lsearch -all -regexp [split [read $handle] \n] {^closing_}]]
close $handle
source $out/closing_edits.tcl
if {$edits == 0} {
  file copy -force $out/eco_before_closing.odb $out/eco.odb
  puts "closing: nothing beyond an aim, the ECO's database stands"
  exit
}

# New cells are legalized; every other cell keeps its place.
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

# ROUTING
# The wires of every net whose pins changed are removed and routed again.
set touched 0
set after [net_pins]
foreach net [[block] getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "closing: $edits edits applied, $touched nets routed again"
global_route -end_incremental -congestion_report_file $out/congestion_closing.rpt

# r12's slew repair on the routed top stopped in its third pass with DRT-1231
# (a pin without an access point) on nets that it had not touched. Such a net
# loses its wires too, and the route runs again, at most twice.
proc closing_detailed_route {} {
  global out
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out/closing_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return {}
  }
  set nets {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set pin [string map {\\ ""} $pin]
    set slash [string last / $pin]
    set inst [[block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      fail "detailed route: $message; no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "closing: $pin has no access point, the wires of [$net getName] are removed"
    lappend nets $net
  }
  if {[llength $nets] == 0} {
    fail "detailed route: $message"
  }
  return $nets
}

for {set attempt 1} {1} {incr attempt} {
  set stopped [closing_detailed_route]
  if {[llength $stopped] == 0} {
    break
  }
  if {$attempt == 3} {
    fail "detailed route stopped three times on pins without an access point"
  }
  foreach net $stopped {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
set markers [detailed_route_num_drvs]
puts "route: $markers violations after the closing pass"
if {$markers > 0} {
  fail "$markers router markers after the closing pass"
}

global_connect
check_supply_pins
save_stage eco

# The same measures on the new wires
extract_for_corners $out/closing.spef {slow fast}
report_stage_timing closing
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  lassign [port_skew $clock [port_registers $clock]] worst
  puts [format "closing: after, %s port skew %.1f ps" $clock $worst]
}
# Clock slew at TT is left to sign-off: this session has no typical corner.
