# qtm_slice, functional mode (ps, fF)

# core_clk and hclk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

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
    # functional mode: no shift, no test bypass
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: clock gates and resets under functional control
    set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival hclk]

# Event ports
set event_inputs [get_ports {evt*_valid evt*_queue[*] evt*_delta[*]}]
set_input_delay {*}$core_outside -max 360 $event_inputs
set_input_delay {*}$core_outside -min 0 $event_inputs

# Timer
set timer_inputs [get_ports {tmr_epoch tmr_time[*]}]
set_input_delay {*}$core_outside -max 500 $timer_inputs
set_input_delay {*}$core_outside -min 0 $timer_inputs

# Interrupt
set_output_delay {*}$core_outside -max 410 [get_ports irq_burst]
set_output_delay {*}$core_outside -min 0 [get_ports irq_burst]

# AHB-Lite
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb_outside -max 1000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$ahb_outside -max 1000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan, 30% of the period of each chain's clock
# Chain 48 holds the hclk flops and chains 0 to 47 core_clk flops. The enables reach both
# domains but are timed against core_clk only, since most of their loads and all four
# partitions are there; their paths into hclk flops take the crossing bound below.
set core_scan_inputs {scan_en test_mode}
set core_scan_outputs {}
for {set chain 0} {$chain < 48} {incr chain} {
    lappend core_scan_inputs scan_in\[$chain\]
    lappend core_scan_outputs scan_out\[$chain\]
}
set_input_delay {*}$core_outside -max 272.7 [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 272.7 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]

set_input_delay {*}$ahb_outside -max 600 [get_ports {scan_in[48]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[48]}]
set_output_delay {*}$ahb_outside -max 600 [get_ports {scan_out[48]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[48]}]

# Core reset
# core_rst_n is asserted asynchronously and released through the reset synchroniser,
# so it has no input delay. It is bounded to one core period to every register that it
# reaches, the synchroniser in functional mode and the bypassed registers in test mode.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous assertion: no hold relation to either clock.
set_false_path -hold -from [get_ports core_rst_n]

# AHB crossing
# The request and acknowledge pass two-flop synchronisers, and the held address, data and
# reset copies are read only once the synchronised strobe has arrived, two edges later.
# Each direction is bounded to one core period so that held data settles first.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# AHB reset into the core domain
# hresetn reaches the core only through its synchroniser, so this path is a crossing too.
# Its 1,000 ps outside budget counts in the arrival, so the bound is the outside budget
# plus one core period.
set_max_delay 1909 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]
