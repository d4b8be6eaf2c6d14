# Timing ECO on the routed database of qtm_pipe and qtm_slice

source $::env(FLOW_DIR)/setup_layout.tcl

load_stage 5_2_route {SS FF}
set top_layer [set_layout_layers]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Extracted wires
# Slack is judged on the routed wires, as sign-off judges it. Extraction runs
# in a session of its own, since it drops the router's patches, which left
# the detailed router 300,000 violations to mend.
exec env LEVEL=$level BUILD_DIR=$build_dir FLOW_DIR=$flow_dir EXTRACT_STAGE=5_2_route \
  openroad -exit -no_init -threads 1 $flow_dir/extract.tcl >& $build_dir/logs/extract_5_2_route.log
foreach corner {SS FF} {
  read_spef -corner $corner [need_file $build_dir/5_2_route.spef]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
proc electrical_misses {} {
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 $test_pins
  return $misses
}
set electrical [electrical_misses]
puts "eco: $electrical slew and capacitance misses on extracted wires"

# Nothing to mend
# Every reroute of a routed block costs a detailed route, so a database whose
# extracted slack and slews are met passes unchanged.
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && !$electrical} {
  puts "eco: setup, hold, slew and capacitance are met on extracted wires, nothing to change"
  save_stage 5_3_eco
  exit 0
}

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

# Cells by place and footprint
# The kit's threshold flavours of a cell differ only in their implant layers,
# so a swap between them leaves every wire as it is.
proc cell_layout {inst} {
  regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} footprint
  return "[$inst getLocation] [$inst getOrient] $footprint"
}

proc cell_layouts {} {
  set layouts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set layouts [$inst getName] [cell_layout $inst]
  }
  return $layouts
}
set pins_before [net_pins]
set layouts_before [cell_layouts]

# Slew and capacitance
# r10's reroute left two pins over the 0.32 ns limit at sign-off (0.335 ns at
# u_update.bst_tag[1] D), with no repair after the route stage's on the
# global routes. Every wire is routed again below, so the repair may size
# and buffer; its margins are small, since these wires are extracted.
global_route -start_incremental
if {$electrical} {
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  repair_design -slew_margin 10 -cap_margin 10

  # Slews that the repair does not see
  # repair_design judges a net by its own wire estimate, and r11's left
  # _15941_/A2 at 0.39 ns on the extracted wires, where the router had
  # taken 178 um of M2 and M3 between two cells 24 um apart. Each load
  # still over gets a buffer halfway from its driver, so that the reroute
  # starts from two short global routes.
  set slew_report $build_dir/5_3_eco_slews.rpt
  report_check_types -max_slew -violators > $slew_report
  set report [open $slew_report]
  set loads {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]
        && [get_property [get_pins $name] direction] eq "input"} {
      lappend loads $name
    }
  }
  close $report
  set index 0
  foreach name [lsort -unique $loads] {
    set load [get_pins $name]
    set net [get_nets -of_objects $load]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "eco: $name has no single driving cell pin and keeps its slew"
      continue
    }
    set load_box [[sta::sta_to_db_pin $load] getBBox]
    set driver_box [[sta::sta_to_db_pin $driver] getBBox]
    set x [microns [expr {([$load_box xMin] + [$driver_box xMin]) / 2}]]
    set y [microns [expr {([$load_box yMin] + [$driver_box yMin]) / 2}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $load -location [list $x $y] \
      -buffer_name eco_slew_$index -net_name eco_slew_net_$index
    puts "eco: buffer for $name at ([format %.1f $x], [format %.1f $y]) um"
    incr index
  }
  set_case_analysis 0 $test_pins
  puts "eco: [electrical_misses] slew and capacitance misses after the repair"
}

# Setup
# Only swaps within a cell's footprint (threshold flavours), which move no
# cell. Rebuffering would need a tree from the global routes, which the
# detailed router's wires no longer match (RSZ-0074).
repair_timing -setup -setup_margin 0 -match_cell_footprint -skip_pin_swap -skip_size_down \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_worst_slack -max -digits 1

# Hold
# The scan pins are released, so shift paths are repaired too.
if {[sta::worst_slack -min] < 0} {
  repair_hold 3 10
}
if {$level eq "qtm_slice"} {
  claim_channel_buffers
}
global_connect

# Only new and resized cells move. Left free, the legaliser reset the
# orientation that the tree stage's mirroring chose on 12,596 of the top's
# cells, each of whose nets would then be routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $layouts_before $name]
      && [dict get $layouts_before $name] eq [cell_layout $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {60 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
set layouts_after [cell_layouts]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $layouts_before $name]
      && [dict get $layouts_before $name] eq [dict get $layouts_after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
if {![dict size $changed_nets]} {
  global_route -end_incremental
  puts "eco: no net or cell footprint changed, the wires stay as they are"
  save_stage 5_3_eco
  exit 0
}

# Every signal wire is routed again from the global routes
# A detailed route that kept the other nets' wires did not converge: in r9
# one flavour swap and two rerouted nets gave 274, 266 and then 564
# violations on M1 and M2 over the whole partition, 12 minutes a round, and
# the top's ECO had the same fault. So the changed nets get new global routes,
# the others keep theirs as guides, and all wires are destroyed, which the
# detailed router then routes as it did in the route stage.
puts "eco: [dict size $changed_nets] nets changed"
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/5_3_eco_congestion.rpt
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed, their global routes kept"

# Reroute
# The router can stop on a pin without an access point (DRT-1231). The
# pin's net and the nets of its cell's other pins then lose their wires, and
# the route runs again. The rounds stop at 64, as in the route stage.
set log_file $build_dir/logs/eco.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  set pin ""
  if {$attempt < 3 && [file exists $log_file]} {
    set log [open $log_file]
    foreach line [split [read $log] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $log
  }
  if {$pin eq ""} {
    error "eco: detailed route failed: $message"
  }
  set inst [$block findInst [file dirname $pin]]
  puts "eco: no access point at $pin, rerouting the nets of [$inst getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
save_stage 5_3_eco
