set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set report $::env(REPORT)
set with_parasitics [expr {$::env(PARASITICS) eq "spef"}]
source flow/lib/kit.tcl

proc fail {message} {
  puts "flat_timing: $message"
  puts "flat_timing: FAILED"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  return $path
}

# LIBRARIES
# One corner a session. The fakeram views are typical only and stand in at both
# corners; the SDC derates them.
# The kit's clock gates give one falling GCLK arc the condition ENA + !ENA * SE.
# When SE is held at 1, as in shift mode, that condition always holds and
# OpenSTA disables the gate's default arc, so no rising edge reaches the
# registers behind the gate. The SEQ views are therefore read from copies
# without that condition, as sign-off's timer reads them. SEQ_UNEDITED=1 reads
# them as they are, for the broken-copy check.
proc read_gate_liberty {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    fail "$lib has no clock gate arc with the shift condition"
  }
  puts "note  $count clock gate arcs read without the shift condition from [file tail $lib]"
  set copy [file rootname $::report].[file tail $lib]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
  file delete $copy
}

set unedited [expr {[info exists ::env(SEQ_UNEDITED)] && $::env(SEQ_UNEDITED) eq "1"}]
suppress_msg 1212
foreach lib [kit_libs $corner {L SL}] {
  if {$unedited || ![string match *_SEQ_* [file tail $lib]]} {
    read_liberty [need $lib]
  } else {
    read_gate_liberty [need $lib]
  }
}
if {$unedited} {
  puts "note  SEQ views read unedited"
}
foreach macro {fakeram_256x64 fakeram7_256x32} {
  read_liberty [need [kit_macro_lib $macro]]
}

# NETLISTS
# The slice's own netlist stands in for each of its four instances, so paths
# run through the slice registers and both clock trees.
read_verilog [need $::env(SLICE_NETLIST)]
read_verilog [need $::env(TOP_NETLIST)]
link_design kernite_pca
set slices [get_cells -quiet -filter "ref_name == pca_slice" u_slice_*]
if {[llength $slices] != 4} {
  fail "[llength $slices] slice instances in the top netlist"
}
foreach slice $slices {
  set name [get_full_name $slice]
  if {[llength [get_cells -quiet $name/*]] == 0} {
    fail "$name has no cells: the slice netlist is not linked"
  }
}

# PORT REFERENCE
# The SDC counts port delays from the register nearest the mean clock arrival.
# In this session that mean would take in the slices' registers, which the top's
# own run never sees, so the SDC is read with the mean over the top's registers
# alone, memories left out, as at the top level. The SDC file is not changed; a
# copy for this session names the procedure below in place of at_mean_arrival.
# A register that case analysis cuts from its clock has an infinite arrival.
proc finite_arrival {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc top_port_reference {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match u_slice_* $name] || [string match fakeram* $master]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite_arrival $early] || ![finite_arrival $late]} {
      continue
    }
    lappend arrivals [list $pin [expr {($early + $late) / 2}]]
  }
  if {[llength $arrivals] == 0} {
    fail "no top register is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set nearest [lindex [lsort -real -index 1 [lmap entry $arrivals \
    {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]] 0 0]
  puts [format "note  %s port reference %s, mean of %d top registers %.1f ps" $clock \
    [get_full_name $nearest] [llength $arrivals] $mean]
  return [list -clock $clock -reference_pin $nearest]
}

proc read_top_sdc {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regsub -all {\mat_mean_arrival\M} $text top_port_reference text]
  if {$count == 0} {
    fail "$file takes no port reference from at_mean_arrival"
  }
  set copy [file rootname $::report].sdc
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_sdc $copy
}

# PARASITICS AND CONSTRAINTS
# The SDC takes its port reference register from the clock arrivals, so the
# parasitics are read before it. It also sets port loads, which OpenSTA times
# wrongly until the SPEF is read again, so they are read once more after it.
# The top's SPEF must come first. A slice read joins each port net of the
# slice to the top net outside it, and a later top read replaces that top net
# with its own part alone, which ends at the slice pin with no wire delay.
proc read_parasitics {slices} {
  read_spef [need $::env(TOP_SPEF)]
  foreach slice $slices {
    read_spef -path [get_full_name $slice] [need $::env(SLICE_SPEF)]
  }
}

if {$with_parasitics} {
  set ::clock_tree_built 1
  read_parasitics $slices
  read_top_sdc [need $sdc]
  read_parasitics $slices
} else {
  puts "note  no parasitics: wires are not timed and clocks are ideal"
  read_top_sdc [need $sdc]
}

# SLICE EDGE PARASITICS
# Every top net that crosses a slice edge must be one RC network from its
# drivers to its loads on both sides. OpenSTA lists each driver whose network
# is missing or does not reach every load, and a crossing net with any of its
# pins in that list is counted as not stitched.
set failures 0
if {$with_parasitics} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  set totals {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^Found (\d+) } $line -> count]} {
      lappend totals $count
    } elseif {[regexp {^ +(\S+)$} $line -> name]} {
      dict set unannotated [string map {\\ {}} $name] 1
    }
  }
  if {[llength $totals] != 2} {
    fail "the parasitic annotation report has an unknown form"
  }

  foreach slice $slices {
    set counts [dict create in 0 out 0 clock 0]
    set missing {}
    foreach hierarchical_pin [get_pins -of_objects $slice] {
      set net [get_nets -quiet -of_objects $hierarchical_pin]
      if {$net eq ""} {
        continue
      }
      set drivers 0
      set stitched 1
      set kind [expr {[get_property $hierarchical_pin direction] eq "output" ? "out" : "in"}]
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[get_property $pin is_hierarchical]} {
          continue
        }
        set direction [get_property $pin direction]
        if {[get_property $pin is_port]} {
          set driving [expr {$direction eq "input"}]
        } else {
          set driving [expr {$direction eq "output"}]
        }
        incr drivers $driving
        if {[sta::is_clock $pin]} {
          set kind clock
        }
        if {[dict exists $unannotated [get_full_name $pin]]} {
          set stitched 0
        }
      }
      $iterator finish
      dict incr counts $kind
      if {!$stitched || $drivers == 0} {
        lappend missing [get_full_name $hierarchical_pin]
      }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set line [format "%s edge: %d nets (%d in, %d out, %d clock), %d stitched" [get_full_name $slice] \
      $total [dict get $counts in] [dict get $counts out] [dict get $counts clock] [expr {$total - [llength $missing]}]]
    if {$total == 0 || [llength $missing] > 0} {
      puts "FAIL  $line"
      foreach name [lrange $missing 0 9] {
        puts "      no stitched parasitics at $name"
      }
      incr failures
    } else {
      puts "note  $line"
    }
  }
  puts [format "note  drivers without parasitics: %d, with some loads not reached: %d" {*}$totals]
}

# CLOCK INSERTION
# Late rising arrival of each clock at the clock pins of the top's registers,
# the slices' registers and the memories, for the integration notes.
if {$with_parasitics} {
  foreach clock [get_clocks {clk_core clk_bus}] {
    set groups [dict create top {} slices {} memories {}]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![finite_arrival $arrival]} {
        continue
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeram* $master]} {
        dict lappend groups memories $arrival
      } elseif {[string match u_slice_* [get_full_name $pin]]} {
        dict lappend groups slices $arrival
      } else {
        dict lappend groups top $arrival
      }
    }
    dict for {group arrivals} $groups {
      if {[llength $arrivals] == 0} {
        continue
      }
      puts [format "note  %s insertion at %s %s: %d pins, min %.1f mean %.1f max %.1f ps" \
        [get_name $clock] $corner $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
}

# REGISTER CLOCKS
# Every clock pin of a flop or memory must see both edges of a clock, or its
# paths drop out of the timing without a failing slack. A pin held at a
# constant, such as the tied clock of a spare flop, has no clock to lose.
set clocked 0
set constant 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr constant
  } elseif {[finite_arrival [get_property $pin arrival_max_rise]] \
      && [finite_arrival [get_property $pin arrival_max_fall]]} {
    incr clocked
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
set line [format "%s %s register clocks: %d of %d clock pins clocked, %d without a clock, %d held constant" \
  $corner $mode $clocked [expr {$clocked + [llength $unclocked] + $constant}] [llength $unclocked] $constant]
if {$clocked == 0 || [llength $unclocked] > 0} {
  puts "FAIL  $line"
  foreach name [lrange [lsort $unclocked] 0 9] {
    puts "      no clock at $name"
  }
  incr failures
} else {
  puts "ok    $line"
}

# CHECKS
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
foreach {check side} {setup max hold min} {
  set endpoints [sta::endpoint_count]
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  set line [format "%s %s %s: worst slack %.1f ps, total %.1f ps, %d of %d endpoints failing" \
    $corner $mode $check $worst $total $violations $endpoints]
  if {$endpoints == 0 || $worst < 0.0} {
    puts "FAIL  $line"
    incr failures
  } else {
    puts "ok    $line"
  }
}

# UNTIMED ENDPOINTS
# For the record. Memory read bits and slice cells whose outputs have no load
# are never timed, nor is the hold of the reset ports. The functional SDC drops
# the setup of the scan ports, and in shift mode test_mode blocks the reset
# synchronizer outputs.
set untimed [dict create max 0 min 0]
foreach pin [sta::endpoints] {
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {$slack eq "INF"} {
      dict incr untimed $side
    } elseif {![string is double -strict $slack]} {
      fail "slack '$slack' at [get_full_name $pin]"
    }
  }
}
puts [format "note  %s %s untimed endpoints: %d in setup, %d in hold, of %d" \
  $corner $mode [dict get $untimed max] [dict get $untimed min] [sta::endpoint_count]]

if {$failures > 0} {
  puts "flat_timing: $failures checks failed in $mode at the $corner corner"
  exit 1
}
puts "flat_timing: passed in $mode at the $corner corner"
