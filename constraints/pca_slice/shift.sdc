# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: scan_en high makes every scan flop take SI and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test_mode is high, as at the top.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical only, so their delays carry 10% instead of 5%.
set typical_only [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# SCAN
# The tester keeps half of the 10 ns shift period. The top brings the slice chains to its west
# pins on plain wires of up to about 570 um, about 600 ps with repeaters, so 5600 ps of the
# period is outside the slice.
set scan_outside 5600
set_input_delay {*}$core_clock -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# SPINE PORTS
# The spine ports keep their functional budgets, which the shift clock meets with room.
set outside 500
set spine_inputs [get_ports {rst_n tap_valid tap_data* tap_first tap_window_first tap_window_last hyp_valid hyp_data* peak_credit}]
set spine_outputs [get_ports {tap_credit hyp_credit peak_valid peak_data*}]
set_input_delay {*}$core_clock -max $outside $spine_inputs
set_input_delay {*}$core_clock -min 0 $spine_inputs
set_output_delay {*}$core_clock -max $outside $spine_outputs
set_output_delay {*}$core_clock -min 0 $spine_outputs
