# Timing ECO on the routed database of qtm_pipe and qtm_slice

source $::env(FLOW_DIR)/setup_layout.tcl

load_stage 5_2_route {SS FF}
set top_layer [set_layout_layers]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Extracted wires
# Slack is judged on the routed wires, as sign-off judges it. Extraction
# works on a copy of the database, since it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/5_3_eco_before.spef
read_spef $build_dir/5_3_eco_before.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Pins of every signal net before the repair
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [net_pins]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] "[$inst getLocation] [[$inst getMaster] getName]"
}

# Repair
# Setup first, then hold with the scan pins released so shift paths are
# included.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_buffer_removal
set hold_buffers [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_buffers
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_timing -hold -hold_margin 3 -max_buffer_percent 10
set_case_analysis 0 $test_pins
set_dont_use $hold_buffers
global_connect
detailed_placement -max_displacement {60 20}
check_placement -verbose

# Wires of changed nets
# A net that gained or lost a pin, or whose cells moved, loses its old
# wires, so the detailed router routes it afresh instead of patching it.
set changed_nets [dict create]
dict for {name names} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    dict set changed_nets $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name]
      && [dict get $places_before $name] eq "[$inst getLocation] [[$inst getMaster] getName]"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
set changed 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets changed"
global_route -end_incremental -congestion_report_file $build_dir/5_3_eco_congestion.rpt

# Reroute
detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
save_stage 5_3_eco
