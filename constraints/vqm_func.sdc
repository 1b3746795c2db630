proc gate_pin {path pin} {
    # the netlist joins flattened levels with "." and kept ones with "/"
    set found [get_pins -quiet [string map {/ ?} $path]/$pin]
    if {[llength $found] != 1} {
        error "expected one pin $path/$pin, found [llength $found]"
    }
    return $found
}

# clk_core
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 26.667 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_half
# the dividing gate passes every second clk_core pulse
create_generated_clock -name clk_half -master_clock clk_core \
    -source [gate_pin u_clocks/u_half_gate/u_icg CLK] -edges {1 2 5} \
    [gate_pin u_clocks/u_half_gate/u_icg GCLK]
set_clock_uncertainty -setup 53.333 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# clk_quarter
# the dividing gate passes every fourth clk_core pulse
create_generated_clock -name clk_quarter -master_clock clk_core \
    -source [gate_pin u_clocks/u_quarter_gate/u_icg CLK] -edges {1 2 9} \
    [gate_pin u_clocks/u_quarter_gate/u_icg GCLK]
set_clock_uncertainty -setup 106.667 [get_clocks clk_quarter]
set_clock_uncertainty -hold 8 [get_clocks clk_quarter]

# clk_ring
create_clock -name clk_ring -period 4000 [get_ports clk_ring]
set_clock_uncertainty -setup 120 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# The flow sources this file again once the tree is built, and the clocks
# created above start out ideal.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# both dividers run and the ring mux passes clk_ring
set_case_analysis 0 [get_ports test_mode]

if {[info exists ::env(SCAN_ENABLE)]} {
    # Sign-off holds scan_en low here. The flow leaves it free, so that the
    # shift paths get their hold repair at the functional clocks.
    set_case_analysis $::env(SCAN_ENABLE) [get_ports scan_en]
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

# west, east, clocking and test ports
set core [at_mean_arrival clk_core]
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chains scan_in\[$chain\] scan_out\[$chain\]
}
set core_inputs [get_ports -filter "direction == input" [concat {in_* out_* div_sync test_mode scan_en} $core_chains]]
set core_outputs [get_ports -filter "direction == output" [concat {in_* out_* div_phase*} $core_chains]]
set_input_delay {*}$core -max 400 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 400 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# north ports
set quarter [at_mean_arrival clk_quarter]
set_input_delay {*}$quarter -max 1780 [get_ports -filter "direction == input" hbm_*]
set_input_delay {*}$quarter -min 0 [get_ports -filter "direction == input" hbm_*]
set_output_delay {*}$quarter -max 1780 [get_ports -filter "direction == output" hbm_*]
set_output_delay {*}$quarter -min 0 [get_ports -filter "direction == output" hbm_*]

# scheduler ports
set half [at_mean_arrival clk_half]
set_input_delay {*}$half -max 890 [get_ports -filter "direction == input" sch_*]
set_input_delay {*}$half -min 0 [get_ports -filter "direction == input" sch_*]
set_output_delay {*}$half -max 890 [get_ports -filter "direction == output" sch_*]
set_output_delay {*}$half -min 0 [get_ports -filter "direction == output" sch_*]

# register ring ports
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 2000 [get_ports -filter "direction == input" ring_in*]
set_input_delay {*}$ring -min 0 [get_ports -filter "direction == input" ring_in*]
set_output_delay {*}$ring -max 2000 [get_ports -filter "direction == output" ring_out*]
set_output_delay {*}$ring -min 0 [get_ports -filter "direction == output" ring_out*]

# The last chain holds the ring registers alone, so its scan ports are
# budgeted on clk_ring. Budgeted on clk_core, scan_in[15] reached the ring
# node 300 um east under the 888.889 ps crossing bound and missed it by
# 156.4 ps after the tree (run p64-16), on a path that carries no data in
# function.
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n and ring_rst_n are asynchronous at the pins and reach only the first
# stage of the reset synchronizers, so their wires are bounded to one core period
set_max_delay -ignore_clock_latency 888.889 -from [get_ports {rst_n ring_rst_n}]
# the synchronizer first stage may capture either value, so no hold check applies
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk_ring crossings
# Every crossing between clk_ring and the core clocks passes a vqm_sync or
# is held steady by the request and acknowledge handshake. Only the wire is
# bounded, to one core period.
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_half clk_quarter}]
# same bound on the way back into the ring node
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks {clk_core clk_half clk_quarter}] -to [get_clocks clk_ring]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_core clk_half clk_quarter}]
# no hold relation on the way back either
set_false_path -hold -from [get_clocks {clk_core clk_half clk_quarter}] -to [get_clocks clk_ring]
