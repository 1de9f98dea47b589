# Values shared with the RTL, read from its include file
proc rtl_define {name} {
  set handle [open rtl/kernite_pca_config.vh]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*`define\\s+$name\\s+(\\d+)\\s*$" $text -> value]} {
    error "rtl/kernite_pca_config.vh has no numeric `define $name"
  }
  return $value
}

# OUTLINE
# The neighbour north of the block takes a strip of 2% of the top's height
# across the whole width, and every slice loses the same strip. In the base
# outline each level keeps that strip and 2 um more free of pins and rows.
set top_die_height 219.126
set outline_strip [expr {0.02 * $top_die_height}]

# A build folder named LEVEL_reduced holds LEVEL in the reduced outline, laid
# out again from the netlist and placement of LEVEL's own signed-off build.
if {[info exists ::env(LEVEL)]} {
  set build_name $::env(LEVEL)
  if {[regexp {^(.+)_reduced$} $build_name -> level]} {
    set outline reduced
  } else {
    set level $build_name
    set outline base
  }
  set out build/$build_name
  set base_database build/$level/final.odb
}

proc level_build {name} {
  return build/$name[expr {$::outline eq "reduced" ? "_reduced" : ""}]
}

# The reduced die gives up the strip, rounded outwards to the manufacturing
# grid. Each level keeps its whole north margin and gives up rows instead,
# because the slice's margin is the top's only east-west path across the
# slices. With 2 um left there, the reduced top's detailed route still had 436
# markers after ten passes (r15), where the base's reached none after seven.
proc apply_outline {} {
  global outline die_height outline_strip
  if {$outline eq "reduced"} {
    set die_height [expr {floor(($die_height - $outline_strip) * 1000.0) / 1000.0}]
  }
}

# A level's RTL is the file list of its design description.
proc rtl_files {} {
  package require json
  set handle [open $::design_description]
  set description [json::json2dict [read $handle]]
  close $handle
  return [dict get $description files]
}
