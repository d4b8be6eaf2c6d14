# Timing view of the routed partition at one corner

source $::env(FLOW_DIR)/common.tcl

set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# Constraints without input drivers
# The view writer would count the clock port's driving cell into every arc,
# which the top then counts again for its own tree.
set ::clock_tree_built 1
set ::partition_view 1
read_constraints
set_propagated_clock [all_clocks]

write_timing_model -library_name qtm_pipe_$corner -cell_name qtm_pipe $build_dir/views/qtm_pipe_$corner.lib
report_clock_latency -include_internal_latency
