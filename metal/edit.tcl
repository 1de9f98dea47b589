source flow/lib/common.tcl
source flow/lib/extract.tcl

set ::clock_tree_built 1

# RELEASE 1.3 METAL-ONLY EDIT
# The plan of metal/plan.py is applied to a copy of the 1.2 top: spare inputs
# leave their tie net for the planned nets, two existing register inputs and
# two scan inputs move to new nets, and nothing is added, moved or resized.
# The nets whose pins change are written for the route of spares/spares.tcl.
read_db $out/start.odb
read_timing_views
apply_dont_use
read_flow_sdc
setup_parasitics
source flow/$level/clock.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out/start.spef
}
source $::env(PLAN)

# The database keeps the netlist's escapes in bus-like names.
proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [[block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pins {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc leaf_sinks {leaf} {
  return [get_pins -quiet -of_objects [get_nets [string map {[ \\[ ] \\]} $leaf]] -filter "direction == input"]
}

proc worst_pin_slack {pins property} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# CLOCK LEAVES AND SCAN LINKS BEFORE THE EDIT
# From the start's parasitics: each leaf's worst slew and the hold slack at
# the data pins of its sinks, and the hold slack of the link that is split.
foreach {cell before after leaf} $metal_splices {
  set sinks [leaf_sinks $leaf]
  set data {}
  foreach sink $sinks {
    set cell [get_full_name [get_cells -of_objects $sink]]
    lappend data {*}[get_pins -quiet [string map {[ \\[ ] \\]} $cell/D]]
  }
  puts [format "metal: leaf %s before the edit: %d sinks, worst slew %.1f ps, hold slack at their D pins %.1f ps,\
    link %s -> %s hold slack %.1f ps" $leaf [llength $sinks] [worst_slew $sinks] [worst_pin_slack $data slack_min] \
    $before $after [worst_pin_slack [sta_pins $after/SI] slack_min]]
}

# EDIT
# dont_touch is lifted from the used spares and their tie nets for the edit,
# since the database refuses a new connection on them, and set again after it.
set used {}
foreach {role name} $metal_cells {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    fail "no spare $name"
  }
  lappend used $inst
}
set ties {}
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_tie [$net getName]] && $net ni $ties} {
      lappend ties $net
    }
  }
}
foreach net $ties {
  $net setDoNotTouch 0
}

set created 0
foreach {cell pin net_name} $metal_connections {
  set inst [find_inst $cell]
  if {$inst eq "NULL"} {
    fail "no instance $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $cell/$pin"
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    if {![string match metal_* $net_name]} {
      fail "no net $net_name"
    }
    set net [odb::dbNet_create [block] $net_name]
    $net setSigType SIGNAL
    incr created
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Every input of a used spare has left its tie net, and every used output drives.
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "[pin_name $iterm] is open"
    }
    if {[string match spare_*_tie [$net getName]]} {
      fail "[pin_name $iterm] is still on [$net getName]"
    }
  }
  $inst setDoNotTouch 1
}
foreach net $ties {
  $net setDoNotTouch 1
  puts "metal: [$net getName] keeps [expr {[llength [$net getITerms]] - 1}] spare inputs"
}
puts "metal: [llength $used] spares used, [expr {[llength $metal_connections] / 3}] pins connected, $created nets created"

# A net left without a load goes, and its old driver's output stays open, as
# a spare's does: the router refuses a net whose one pin no guide visits.
set route_names {}
foreach name $metal_nets {
  set net [find_net $name]
  if {$net eq "NULL"} {
    fail "no net $name after the edit"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    set drivers [lmap iterm [$net getITerms] {pin_name $iterm}]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    puts "metal: $name has no load after the edit and is removed, [join $drivers {, }] left open"
    continue
  }
  lappend route_names [$net getName]
}

# ESTIMATE AFTER THE EDIT
# Placement parasitics for every net: the new paths' slack, both links of
# each new flop in the chain, and each leaf's slew with its new sink.
estimate_parasitics -placement
foreach {cell before after leaf} $metal_splices {
  set sinks [leaf_sinks $leaf]
  puts [format "metal: estimate %s: setup %.1f ps, hold %.1f ps at D; shift links %s -> %s hold %.1f ps, %s -> %s hold\
    %.1f ps; leaf %s %d sinks, worst slew %.1f ps" $cell [worst_pin_slack [sta_pins $cell/D] slack_max] \
    [worst_pin_slack [sta_pins $cell/D] slack_min] $before $cell [worst_pin_slack [sta_pins $cell/SI] slack_min] \
    $cell $after [worst_pin_slack [sta_pins $after/SI] slack_min] $leaf [llength $sinks] [worst_slew $sinks]]
}
foreach register {u_result_formatter.skid_data[62]_reg m_axis_tdata[62]_reg} {
  set pin [sta_pins $register/D]
  puts [format "metal: estimate %s: setup %.1f ps, hold %.1f ps at D" $register \
    [worst_pin_slack $pin slack_max] [worst_pin_slack $pin slack_min]]
}

set handle [open $out/spares_route_nets.txt w]
puts $handle [join $route_names \n]
close $handle
write_db $out/spares_placed.odb
