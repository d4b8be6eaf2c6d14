# Routing of qtm_pipe and qtm_slice

source $::env(FLOW_DIR)/setup_layout.tcl

load_stage 4_cts {SS FF}
set top_layer [set_layout_layers]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Global route
# M2 holds the cells' pin access. With 30% of it kept back, 57% of the detailed
# router's first-round violations at both levels were on M2 (end-of-line keep-out
# and spacing), and its rounds took 20 to 30 minutes. The partition keeps half of
# M2 back. At the top that left one cell of M6 at a partition's west edge over
# capacity after 50 rounds, so the top keeps 30% back as before. M3 and up lose a
# fifth of their tracks.
if {$level eq "qtm_pipe"} {
  set_global_routing_layer_adjustment M2 0.50
} else {
  set_global_routing_layer_adjustment M2 0.30
}
set_global_routing_layer_adjustment M3-$top_layer 0.20
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

# Repair on routed wires
# Setup and hold are repaired against the global routes' parasitics, and each
# round's new cells are legalised and routed before the next. The top skips
# this: its repair buffers landed over the partitions, legalisation moved them
# up to 200 um, and the incremental global route after them had not ended in
# 40 minutes. The top's timing is repaired at placement, after the tree and in
# the ECO on extracted wires.
if {$level eq "qtm_pipe"} {
  # Long nets from small drivers read up to 30% slower once extracted than on
  # the global routes (0.333 ns at _16005_/A2, 63 um from an AO21x1, r8), so
  # the partition's routed slew gets a wider margin.
  estimate_parasitics -global_routing
  repair_electrical
  repair_design -slew_margin 35 -cap_margin 20
  global_route -start_incremental
  global_connect
  detailed_placement -max_displacement {200 100}
  global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_design.rpt

  # No pin swaps: the detailed router followed the old guides of four
  # swapped nets in the lookup paths and left them open (r8).
  # Setup is repaired to 8 ps: r9 left this repair at -0.05 ps, its
  # legalisation moved that to -0.8 ps, and sign-off read -0.8 ps on
  # another endpoint, which only an ECO and a reroute would then mend.
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 8 -skip_pin_swap
  repair_hold 5 40
  repair_timing -setup -setup_margin 8 -skip_buffer_removal -skip_pin_swap
  global_route -start_incremental
  global_connect
  detailed_placement -max_displacement {200 100}
  global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_timing.rpt
}

# Antennas
# The kit's technology LEF states no antenna rules, so this finds nothing on
# ASAP7. It stays in the flow so that a rule change would be repaired.
repair_antennas -iterations 5
check_placement -verbose
save_stage 5_1_grt

# Reports after global route
estimate_parasitics -global_routing
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

# Detailed route
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -output_maze $build_dir/5_2_maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/5_2_antennas.rpt
save_stage 5_2_route
