# Instance centres of a database, in um, for metal/plan.py
read_db $::env(DB)
set handle [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  puts $handle [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
close $handle
