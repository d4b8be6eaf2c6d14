# Fill, final database, parasitics, netlist and GDS of qtm_pipe and qtm_slice

source $::env(FLOW_DIR)/setup_layout.tcl

# The ECO's database by default. FINISH_FROM=5_2_route finishes the routed
# database without the ECO, when the ECO's reroute has not converged.
set routed_stage 5_3_eco
if {[info exists ::env(FINISH_FROM)]} {
  set routed_stage $::env(FINISH_FROM)
}
load_stage $routed_stage
set block [ord::get_db_block]

# Fill
# Decap first, then plain filler in what is left. Both are placed after
# detailed routing, where they touch no signal wire below M1's rails.
# Every threshold flavour gets its own fill, since each row segment takes the
# flavour of the cells beside it (the clock gates are RVT).
set fill_cells {}
foreach {tag flavour} $cell_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
filler_placement -prefix FILL $fill_cells
global_connect
check_placement -verbose

# Final database and hand-off files
# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_power.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# Parasitics
# ASAP7 ships one set of extraction rules, so every corner uses the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Timing at SS and FF on extracted wires
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_skew
report_design_area

# GDS
# KLayout merges the DEF with the cells' GDS. The kit ships no layout for the
# fakeram and fakeregfile macros, so those cells stay empty, as the kit's own
# flow allows. The technology file names its LEFs by absolute path, since
# relative paths would count from the DEF's folder.
set layout_dir $build_dir/layout
file mkdir $layout_dir
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach {tag flavour} $cell_flavours {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach view [macro_views] {
  lappend lef_files [file normalize [lindex $view 1]]
}
set gds_files {}
foreach {tag flavour} $cell_flavours {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
if {$level eq "qtm_slice"} {
  lappend lef_files [file normalize $partition_views/qtm_pipe.lef]
  lappend gds_files [file normalize $partition_views/qtm_pipe.gds]
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $layout_dir/klayout.lyt \
  --lef-files {*}$lef_files --reference-dir $layout_dir --map-files {*}[glob -nocomplain $platform/*map]
exec env {GDS_ALLOW_EMPTY=fake.*} klayout -zz -rd design_name=$level \
  -rd in_def=[file normalize $build_dir/6_final.def] -rd in_files=[join $gds_files] -rd seal_file= \
  -rd out_file=[file normalize $build_dir/6_final.gds] -rd tech_file=$layout_dir/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build_dir/logs/gds.log
need_file $build_dir/6_final.gds

# Partition views for the top
# The abstract blocks M1 to M6 wherever the partition uses them. Each corner's
# timing view is written in a session of its own, since with several corners
# loaded every view gets the slow corner's clock-to-output.
if {$level eq "qtm_pipe"} {
  set views_dir $build_dir/views
  file mkdir $views_dir
  write_abstract_lef -bloat_occupied_layers $views_dir/qtm_pipe.lef

  # The top closes M6 over each partition by a routing obstruction of its own
  # (its grid script). Left in the abstract, the M6 obstruction makes the global
  # router close M7, the top's last layer, over the partition too.
  set abstract [open $views_dir/qtm_pipe.lef]
  set text [read $abstract]
  close $abstract
  set obstruction_start [string first "\n  OBS\n" $text]
  set obstructions [string range $text $obstruction_start end]
  if {$obstruction_start < 0 || ![regsub {\n    LAYER M6 ;\n(     RECT [^\n]*\n)+} $obstructions "\n" obstructions]} {
    puts "Error: no M6 obstruction in the abstract"
    exit 1
  }
  set abstract [open $views_dir/qtm_pipe.lef w]
  puts -nonewline $abstract [string range $text 0 [expr {$obstruction_start - 1}]]$obstructions
  close $abstract
  file copy -force $build_dir/6_final.gds $views_dir/qtm_pipe.gds
  file copy -force $build_dir/6_final.v $views_dir/qtm_pipe.v
  file copy -force $build_dir/6_final.spef $views_dir/qtm_pipe.spef
  foreach corner {SS TT FF} {
    exec env LEVEL=$level BUILD_DIR=$build_dir FLOW_DIR=$flow_dir VIEW_CORNER=$corner \
      openroad -exit -no_init -threads 1 $flow_dir/views.tcl >& $build_dir/logs/views_$corner.log
    need_file $views_dir/qtm_pipe_$corner.lib
  }
}
