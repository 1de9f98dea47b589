# Writes the die, macros, standard cells and pins of a database as boxes in um, for render_layout.py.
# Usage: openroad -no_init -exit scripts/dump_layout.tcl with ODB and OUT in the environment.
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $::env(OUT) w]

proc box_line {handle kind box units} {
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

box_line $handle die [$block getDieArea] $units
# The strip across the north edge that the neighbour takes in the reduced outline
source flow/lib/config.tcl
set die [$block getDieArea]
puts $handle [format "strip %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $units}] \
  [expr {double([$die yMax]) / $units - $outline_strip}] [expr {double([$die xMax]) / $units}] \
  [expr {double([$die yMax]) / $units}]]
# Fill and decap cells are left out, so that the logic stays visible.
foreach inst [$block getInsts] {
  set class [[$inst getMaster] getType]
  if {$class eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match "BLOCK*" $class]} {
    set kind macro
  } elseif {[string match "*WELLTAP*" $class]} {
    set kind tap
  } else {
    set kind cell
  }
  box_line $handle $kind [$inst getBBox] $units
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      box_line $handle pin $box $units
    }
  }
}
close $handle
