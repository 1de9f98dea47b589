# Writes the boxes of the release 1.1 ECO area of a final database, in um, for
# eco/eco_picture.py: the cells of release 1.0, the cells that the ECO added,
# and the wires of the nets that it routed (eco_rerouted.txt of the ECO run).
# Usage: openroad -no_init -exit eco/eco_picture.tcl with ODB, NETS and OUT in
# the environment.
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $::env(OUT) w]

proc box_line {handle kind x_min y_min x_max y_max units} {
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double($x_min) / $units}] \
    [expr {double($y_min) / $units}] [expr {double($x_max) / $units}] [expr {double($y_max) / $units}]]
}

set nets_file [open $::env(NETS)]
set names [split [string trim [read $nets_file]] \n]
close $nets_file
if {[llength $names] == 0} {
  error "no routed nets in $::env(NETS)"
}

# The area is that of the new cells, with 10 um round it.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match eco11_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {[llength $xs] == 0} {
  error "no cell of the ECO in $::env(ODB)"
}
set margin [expr {10 * $units}]
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set area [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
  [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
lassign $area a_x_min a_y_min a_x_max a_y_max
box_line $handle area {*}$area $units

proc inside {x_min y_min x_max y_max} {
  global a_x_min a_y_min a_x_max a_y_max
  return [expr {$x_min < $a_x_max && $x_max > $a_x_min && $y_min < $a_y_max && $y_max > $a_y_min}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {![inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    continue
  }
  set kind [expr {[string match eco11_* [$inst getName]] ? "new" : "cell"}]
  if {[string match "BLOCK*" [$master getType]]} {
    set kind macro
  }
  box_line $handle $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] $units
}

set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        box_line $handle wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $units
      }
    }
  }
}
odb::delete_dbWirePathItr $iterator
close $handle
