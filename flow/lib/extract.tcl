# EXTRACTION FOR EVERY CORNER
# extract_parasitics annotates its result inconsistently when two corners are
# loaded: on the routed top of r06 it gave 311 hold endpoints below 0 ps at the
# fast corner (worst -32.3 ps) and 34 at the slow corner (worst -52.2 ps),
# while the same extraction written as SPEF and read back once for each corner
# gave 5 (worst -5.8 ps) and none. Sign-off reads its SPEF once a corner, so the
# flow does the same. The SPEF is kept beside the stage's database. With no
# corner named, as in a session that loads one corner only, it is read once.
proc extract_for_corners {spef corners} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {$corners eq {}} {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Pins over their slew limit and nets over their capacitance limit, at any corner
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
