# qtm_slice, scan shift mode (ps, fF)

# core_clk and hclk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 300 [get_clocks hclk]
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
    # shift mode: every scan flop takes SI
    set_case_analysis 1 [get_ports scan_en]
    # shift mode: clock gates open and resets bypassed
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival hclk]

# Core domain ports, 30% of the period
# Chain 48 holds the hclk flops and chains 0 to 47 core_clk flops. The enables reach both
# domains but are timed against core_clk only, since most of their loads and all four
# partitions are there; their paths into hclk flops take the crossing bound below.
set core_inputs [get_ports {evt*_valid evt*_queue[*] evt*_delta[*] tmr_epoch tmr_time[*] scan_en test_mode}]
set core_outputs [get_ports irq_burst]
for {set chain 0} {$chain < 48} {incr chain} {
    lappend core_inputs {*}[get_ports scan_in\[$chain\]]
    lappend core_outputs {*}[get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AHB domain ports, 30% of the period
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[48]}]
set_input_delay {*}$ahb_outside -max 3000 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[48]}]
set_output_delay {*}$ahb_outside -max 3000 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Core reset
# core_rst_n is asserted asynchronously and, with test_mode high, reaches every core
# register through the synchroniser's bypass. It is bounded to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous assertion: no hold relation to either clock.
set_false_path -hold -from [get_ports core_rst_n]

# AHB crossing
# The two clocks stay asynchronous in shift, and every chain holds flops of one clock
# only, so crossing paths carry no shift data. They keep a bound of one period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
