source flow/lib/common.tcl
source flow/lib/reports.tcl
source flow/lib/extract.tcl

set ::clock_tree_built 1
load_stage eco
source flow/$level/clock.tcl

# FILL
# Every row is filled, decaps first, so that the deck sees continuous wells.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins

# FINAL VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# TIMING ON EXTRACTED PARASITICS
extract_for_corners $out/final.spef {slow fast}
report_cell_count final
report_stage_timing final
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} > $out/final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  > $out/final_hold.txt
