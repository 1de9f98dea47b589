source flow/lib/common.tcl

# One bank of the placed slice is lifted into the north strip, which the
# floorplan check must reject.
read_db $out/global_place.odb
set bank [lindex [instances_of fakeram_256x64] 0]
set die [[block] getDieArea]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setLocation [$box xMin] [expr {[$die yMax] - [$box getDY]}]
$bank setPlacementStatus FIRM
write_db $out/broken.odb
