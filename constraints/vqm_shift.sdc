# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# The flow sources this file again once the tree is built, and the clock
# created above starts out ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# test_mode opens both dividing gates and gives the ring registers clk_core
# through the ring mux, so every register runs on the test clock
set_case_analysis 1 [get_ports test_mode]

# Shift holds scan_en high, which selects every scan input and opens every
# functional clock gate. Capture (SCAN_ENABLE free) leaves it unset, so that
# its paths to the SE pins and the clock gates' test enables are timed
# against the 3 ns budget of the other scan ports below. That covers the
# time it takes to settle between the last shift pulse and the capture pulse.
set scan_enable 1
if {[info exists ::env(SCAN_ENABLE)]} {
    set scan_enable $::env(SCAN_ENABLE)
}
if {$scan_enable ne "free"} {
    set_case_analysis $scan_enable [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# every port, 30% of the test clock period
set core [at_mean_arrival clk_core]
set inputs [get_ports -filter "direction == input && name != clk_core && name != clk_ring" *]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
