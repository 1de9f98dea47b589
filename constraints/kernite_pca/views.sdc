# CLOCKS
create_clock -name clk_core -period 943 [get_ports clk_core]
create_clock -name clk_bus -period 1017.25 [get_ports clk_bus]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical only, so their delays carry 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# The Liberty views are written from this file. It sets no driving cell, because the timing model
# would count the clock port's driver into every arc, and no case analysis, so that the views
# carry the arcs of both modes.
