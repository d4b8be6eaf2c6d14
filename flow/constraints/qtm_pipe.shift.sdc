# qtm_pipe, scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their own delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Test pins
if {![info exists ::leave_test_pins_free] || !$::leave_test_pins_free} {
    # shift mode: every scan flop takes SI
    set_case_analysis 1 [get_ports scan_en]
    # shift mode: clock gates open and resets bypassed
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
# The timing views for the top are written without input drivers, because the view
# writer would count the driver into every arc and the top times its own drivers.
if {![info exists ::partition_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Every port
# The slice gives each of its ports 30% of the shift period. The partition allows 40%
# for that and the top's wiring to the partition edge, as in functional mode.
set inputs [get_ports {rst_n scan_en test_mode scan_in[*] evt_valid evt_queue[*] evt_delta[*] ep_flip ep_tag[*] exp_ready cfg_valid cfg_write cfg_index[*] cfg_wdata[*]}]
set_input_delay {*}$core_outside -max 4000 $inputs
set_input_delay {*}$core_outside -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$core_outside -max 4000 $outputs
set_output_delay {*}$core_outside -min 0 $outputs
