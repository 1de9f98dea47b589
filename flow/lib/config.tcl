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

proc rtl_files {} {
  return [lsort [glob rtl/*.v rtl/*.sv]]
}
