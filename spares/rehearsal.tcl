source flow/lib/common.tcl
source flow/lib/extract.tcl

set ::clock_tree_built 1

# A METAL-ONLY CHANGE ON THE 1.2 SLICE
# One two-pin functional net with setup slack to spare is routed through the
# BUFx4 of a nearby cluster: the buffer's input leaves the tie net for the
# net's driver, and its output drives the old load. No cell is added, moved
# or resized, so only the wires of the net, of the buffer's output and of the
# tie net change.
read_db $out/start.odb
read_timing_views
apply_dont_use
read_flow_sdc
setup_parasitics
source flow/$level/clock.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out/start.spef
}

set slack_needed_ps 50.0
set reach [dbu 10.0]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc worst_slack {net property} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# CANDIDATES
# A net with one driver and one load, both within 10 um of the buffer, off the
# clock network and outside every cluster; the shortest detour wins.
set buffers [instances_named spare_c*_buf0]
set best {}
foreach net [[block] getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL" ||
      [$net isSpecial] || [$net getWire] eq "NULL" || [string match spare_* [$net getName]]} {
    continue
  }
  lassign $iterms first second
  if {[$first isOutputSignal] && [$second isInputSignal]} {
    set driver $first
    set load $second
  } elseif {[$second isOutputSignal] && [$first isInputSignal]} {
    set driver $second
    set load $first
  } else {
    continue
  }
  if {[[$load getMTerm] getSigType] eq "CLOCK" || [[[$driver getInst] getMaster] isBlock] ||
      [[[$load getInst] getMaster] isBlock] ||
      [string match spare_* [[$driver getInst] getName]] || [string match spare_* [[$load getInst] getName]]} {
    continue
  }
  foreach buffer $buffers {
    set detour [expr {[distance [$driver getInst] $buffer] + [distance $buffer [$load getInst]]}]
    if {[distance [$driver getInst] $buffer] > $reach || [distance $buffer [$load getInst]] > $reach} {
      continue
    }
    if {$best ne {} && $detour >= [lindex $best 0]} {
      continue
    }
    if {[worst_slack $net slack_max] < $slack_needed_ps} {
      continue
    }
    set best [list $detour $net $driver $load $buffer]
  }
}
if {$best eq {}} {
  fail "no two-pin net with $slack_needed_ps ps of setup slack within 10 um of a spare BUFx4"
}
lassign $best detour net driver load buffer
set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
puts [format "rehearsal: %s from %s to %s, setup slack %.1f ps, hold slack %.1f ps, through %s (%.1f um of detour)" \
  [$net getName] $driver_name $load_name [worst_slack $net slack_max] [worst_slack $net slack_min] \
  [$buffer getName] [microns $detour]]

# EDIT
# dont_touch is lifted for the edit, since the database refuses a new
# connection on a dont_touch cell or net, and set again after it.
set tie [[$buffer findITerm A] getNet]
$buffer setDoNotTouch 0
$tie setDoNotTouch 0
set output [odb::dbNet_create [block] [$buffer getName]_y]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $net
$load disconnect
$load connect $output
[$buffer findITerm Y] connect $output
$buffer setDoNotTouch 1
$tie setDoNotTouch 1
$output setDoNotTouch 1
puts "rehearsal: [$buffer getName]/A on [$net getName], [$buffer getName]/Y drives $load_name on [$output getName], [$tie getName] keeps [expr {[llength [$tie getITerms]] - 1}] inputs"

foreach changed [list $net $tie] {
  odb::dbWire_destroy [$changed getWire]
}
set handle [open $out/spares_route_nets.txt w]
puts $handle [join [list [$net getName] [$output getName] [$tie getName]] \n]
close $handle
write_db $out/spares_placed.odb
