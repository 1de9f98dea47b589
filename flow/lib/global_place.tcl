source flow/lib/common.tcl
source flow/lib/scan.tcl

load_stage power

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# SCAN CHAINS
stitch_scan_chains
global_connect
check_supply_pins
check_constrained

report_cell_count global_place
save_stage global_place
