# Hold slack in flat timing at the spine stages' registers that capture from a slice, where the flow asks for 58 ps
# of hold uncertainty and sign-off for 8 ps. Read after the flat timing check's own session.
source scripts/flat_timing.tcl

set endpoints [get_pins {u_spine_stage_*/top_peak_*_reg*/D u_spine_stage_*/top_*_credit_reg/D}]
if {[llength $endpoints] == 0} {
  fail "no slice-facing spine register found"
}
set paths [find_timing_paths -path_delay min -to $endpoints -group_path_count 100000 -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $paths] == 0} {
  fail "no hold path ends at the slice-facing spine registers"
}
set slacks [lmap path $paths {get_property $path slack}]
set worst [lindex $paths 0]
puts [format "spine_hold: %s %s, %d slice-facing registers, %d timed, worst hold slack %.1f ps at %s from %s" \
  $corner $mode [llength $endpoints] [llength $paths] [lindex $slacks 0] \
  [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
set counts {}
foreach bound {10 20 50} {
  set below 0
  foreach slack $slacks {
    if {$slack < $bound} {
      incr below
    }
  }
  lappend counts "below $bound ps: $below"
}
puts "spine_hold: [join $counts {, }]"
