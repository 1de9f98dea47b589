# Writes the boxes of a 1.3 top for eco/eco_picture.py, in um: its cells, its
# macros, the used spares as new cells and the wires of the nets that the
# change routed, clipped to the used spares with 15 um round them. Usage: openroad -no_init -exit metal/metal_picture.tcl with
# ODB, PLAN, NETS and OUT in the environment.
read_db $::env(ODB)
source $::env(PLAN)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $::env(OUT) w]

proc box_line {handle kind box units} {
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $units}] \
    [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

# CELLS
set used [dict values $metal_cells]
set found 0
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[$inst getName] in $used} {
    set kind new
    incr found
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  } elseif {[string match "BLOCK*" [$master getType]]} {
    set kind macro
  } else {
    set kind cell
  }
  box_line $handle $kind [$inst getBBox] $units
}
if {$found != [llength $used]} {
  error "$found of [llength $used] used spares in $::env(ODB)"
}

# ROUTED WIRES
set nets_file [open $::env(NETS)]
set names [lsearch -all -inline -not [split [string trim [read $nets_file]] \n] {}]
close $nets_file
if {[llength $names] == 0} {
  error "no routed nets in $::env(NETS)"
}
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed net $name in $::env(ODB)"
  }
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        box_line $handle wire $shape $units
      }
    }
  }
}
odb::delete_dbWirePathItr $iterator

set margin [expr {15 * $units}]
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
puts $handle [format "area %.3f %.3f %.3f %.3f" [expr {double([lindex $xs 0] - $margin) / $units}] \
  [expr {double([lindex $ys 0] - $margin) / $units}] [expr {double([lindex $xs end] + $margin) / $units}] \
  [expr {double([lindex $ys end] + $margin) / $units}]]
close $handle
