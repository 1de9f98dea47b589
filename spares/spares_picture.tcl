# Writes the boxes of a 1.2 level for eco/eco_picture.py, in um: its cells,
# its macros, the spares as new cells and the wires of the tie nets.
# Usage: openroad -no_init -exit spares/spares_picture.tcl with ODB and OUT in
# the environment.
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $::env(OUT) w]

proc box_line {handle kind box units} {
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $units}] \
    [expr {double([$box yMin]) / $units}] [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

box_line $handle area [$block getDieArea] $units

# CELLS
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    set kind new
    incr spares
  } elseif {[string match "BLOCK*" [$master getType]]} {
    set kind macro
  } else {
    set kind cell
  }
  box_line $handle $kind [$inst getBBox] $units
}
if {$spares == 0} {
  error "no spare cell in $::env(ODB)"
}

# TIE WIRES
set iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {![string match spare_*_tie [$net getName]] || [$net getWire] eq "NULL"} {
    continue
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
close $handle
