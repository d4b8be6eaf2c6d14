# Layout settings of the floorplan, grid and placement stages

source $::env(FLOW_DIR)/common.tcl

set site_width 0.054
set row_height 0.27

proc need_file {path} {
  if {![file exists $path]} {
    puts "Error: missing $path"
    exit 1
  }
  return $path
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Data-flow queries
proc signal_inputs {inst pin_pattern} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}
        && [string match $pin_pattern [$mterm getName]]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Walks back from the given pins through at most depth drivers, and
# returns a dict of every instance and input port reached with its
# distance. Nets of more than 32 loads (clock, reset, ties, scan enable)
# are not followed, because they would reach everything.
proc fanin {iterms depth} {
  set reached [dict create]
  set frontier $iterms
  for {set step 1} {$step <= $depth} {incr step} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getITermCount] > 33} {
        continue
      }
      foreach bterm [$net getBTerms] {
        set key port:[$bterm getName]
        if {![dict exists $reached $key]} {
          dict set reached $key $step
        }
      }
      foreach driver [$net getITerms] {
        if {[$driver getIoType] ne "OUTPUT"} {
          continue
        }
        set inst [$driver getInst]
        set key [$inst getName]
        if {[dict exists $reached $key]} {
          continue
        }
        dict set reached $key $step
        if {[[$inst getMaster] getType] ne "BLOCK"} {
          set next [concat $next [signal_inputs $inst *]]
        }
      }
    }
    set frontier $next
  }
  return $reached
}

# Routing layers
# Partitions route M2 to M6 and the top up to M7. M8 and M9 carry power.
proc set_layout_layers {} {
  if {$::level eq "qtm_pipe"} {
    set top_layer M6
  } else {
    set top_layer M7
  }
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  return $top_layer
}

# Channel buffers
# At the top, a repeater, inverter or hold buffer that lands in a declared
# channel region joins that region's group, so legalisation keeps it there.
# Other cells are kept out of the regions.
proc claim_channel_buffers {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        set location [$inst getLocation]
        if {[$box xMin] <= [lindex $location 0] && [lindex $location 0] < [$box xMax]
            && [$box yMin] <= [lindex $location 1] && [lindex $location 1] < [$box yMax]} {
          set group [lindex [$region getGroups] 0]
          if {$group eq ""} {
            set group [odb::dbGroup_create $region [$region getName]]
          }
          $group addInst $inst
        }
      }
    }
  }
}

# Port buffers in the strips and channel
# A port buffer left at its port, outside the rows, moves into the nearest
# channel region within 14 um and joins it: the event ports' buffers go
# into the event strip under their ports, and the buffers of pipes 2 and 3's
# scan ports into the column channel's south end.
proc move_port_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance [dbu 14.0]
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        set distance [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {$distance <= $best_distance} {
          set best_distance $distance
          set best [list $region $box]
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best region box
    set master [$buffer getMaster]
    set margin [dbu 0.6]
    set x [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - $margin - [$master getWidth])}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} {
      set group [odb::dbGroup_create $region [$region getName]]
    }
    $group addInst $buffer
    incr moved
  }
  puts "move_port_buffers: $moved port buffers moved into channel regions"
}

# Repeaters at the channel corners
# A net between column B's partitions and the west of the crossing runs along
# the row channel of column A and then along the column channel. It gets a
# buffer where it enters the row channel from the column, one at the
# crossing and one between them at the west end of the row channel's east
# part, so that repair and the router follow the channels rather than a line
# straight over column A, where no cell can stand. With only the two end
# buffers 140 um apart, the router ran links on M2 (four of six read in
# trial10) and sign-off read up to 0.442 ns at 48 of their loads, so the
# links are now 66 and 74 um long. The buffers are not kept from later
# repairs: the resizer cannot buffer a net whose load is dont_touch
# (RSZ-3006).
proc plan_channel_repeaters {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set crossing [lindex [[$block findRegion crossing] getBoundaries] 0]
  set entry_box [lindex [[$block findRegion row_channel_west] getBoundaries] 0]
  set middle_box [lindex [[$block findRegion row_channel_east] getBoundaries] 0]
  set crossing_x [expr {([$crossing xMin] + [$crossing xMax]) / 2}]
  set channel_y [expr {([$crossing yMin] + [$crossing yMax]) / 2}]
  set entry_x [expr {max($crossing_x - [dbu 140.0], [$entry_box xMin] + [dbu 0.6])}]
  set middle_x [expr {[$middle_box xMin] + [dbu 0.6]}]

  # The global placer's own repair left buffers east of column A's west edge,
  # on straight lines over the array, and the channel regions then held them
  # 150 um from their loads (slews up to 0.53 ns after global route). They
  # come out, and the resizer buffers their nets again behind the channel
  # buffers. An empty list would make remove_buffers take every buffer.
  set stray {}
  foreach inst [$block getInsts] {
    if {[string match place* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]
        && [lindex [$inst getLocation] 0] >= [$entry_box xMin]} {
      lappend stray [$inst getName]
    }
  }
  if {[llength $stray]} {
    remove_buffers {*}$stray
  }
  puts "plan_channel_repeaters: [llength $stray] buffers of the global placer's repair removed over the array"
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set east 0
    set west 0
    set clock 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "core_clk"} {
        set clock 1
      }
      if {[[$inst getMaster] getName] eq "qtm_pipe" && [lindex [$inst getLocation] 0] > [$crossing xMin]} {
        incr east
      } elseif {[lindex [$inst getLocation] 0] < [$crossing xMin]} {
        incr west
      }
    }
    foreach bterm [$net getBTerms] {
      if {[[$bterm getBBox] xMax] < [$crossing xMin]} {
        incr west
      }
    }
    if {$east && $west && !$clock} {
      lappend nets $net
    }
  }
  set count 0
  foreach net $nets {
    set east_pins {}
    set other_pins {}
    set driven_from_east 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "qtm_pipe" && [lindex [$inst getLocation] 0] > [$crossing xMin]} {
        lappend east_pins $iterm
        if {[$iterm isOutputSignal]} {
          set driven_from_east 1
        }
      } else {
        lappend other_pins $iterm
      }
    }
    set entry [odb::dbInst_create $block $master channel_entry_$count]
    set middle [odb::dbInst_create $block $master channel_middle_$count]
    set corner [odb::dbInst_create $block $master channel_corner_$count]
    set west_link [odb::dbNet_create $block channel_link_west_$count]
    set east_link [odb::dbNet_create $block channel_link_east_$count]
    set branch [odb::dbNet_create $block channel_branch_$count]
    if {$driven_from_east} {
      # Partition output: pin, corner, middle, entry, loads in the west
      [$corner findITerm A] connect $net
      [$corner findITerm Y] connect $east_link
      [$middle findITerm A] connect $east_link
      [$middle findITerm Y] connect $west_link
      [$entry findITerm A] connect $west_link
      [$entry findITerm Y] connect $branch
      foreach iterm $other_pins {
        $iterm disconnect
        $iterm connect $branch
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $branch
      }
    } else {
      # Partition input: driver in the west, entry, middle, corner, pins
      [$entry findITerm A] connect $net
      [$entry findITerm Y] connect $west_link
      [$middle findITerm A] connect $west_link
      [$middle findITerm Y] connect $east_link
      [$corner findITerm A] connect $east_link
      [$corner findITerm Y] connect $branch
      foreach iterm $east_pins {
        $iterm disconnect
        $iterm connect $branch
      }
    }
    $entry setLocation $entry_x $channel_y
    $middle setLocation $middle_x $channel_y
    $corner setLocation [expr {$crossing_x - [$master getWidth] / 2}] $channel_y
    foreach buffer [list $entry $middle $corner] {
      $buffer setPlacementStatus PLACED
    }
    incr count
  }
  claim_channel_buffers
  puts "plan_channel_repeaters: $count nets to column B through the row channel, [expr {3 * $count}] buffers"
}

# Hold repair
# The scan pins are released, so shift paths (one scan flop's output to the
# next one's scan input) are repaired too. The hold buffers, barred from
# other use by the platform, are freed here only. At the top the event nets
# are left alone on both sides of their port buffers. A hold buffer for a
# south partition's event pins would stand over the north one, far from any
# row, and the partitions' own hold repair at their event pins, with the
# same zero hold budget, covers them. The port buffer only adds delay.
proc repair_hold {margin buffer_percent} {
  set hold_buffers [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  unset_dont_use $hold_buffers
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  set event_nets {}
  if {$::level eq "qtm_slice"} {
    set event_nets [concat [get_nets evt*] [get_nets -of_objects [get_pins u_pipe*/evt_*]]]
    set_dont_touch $event_nets
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  hold_buffers_at_endpoints $margin
  if {[llength $event_nets]} {
    unset_dont_touch $event_nets
  }
  set_case_analysis 0 $test_pins
  set_dont_use $hold_buffers
}

# Endpoints that the hold repair leaves
# repair_timing -hold can stop with endpoints short (RSZ-0064): in r10 at
# global route it left 64 of 67 scan inputs, worst -12.9 ps at FF on a
# direct link from u_store.bank_pair[2].address[6]. Each such endpoint gets
# hold buffers of its own on its pin, as long as its setup slack covers the
# delay with 20 ps to spare. A round reads the slack again.
proc hold_buffers_at_endpoints {margin} {
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      lappend pins [list $pin [get_property $path slack]]
    }
    if {![llength $pins]} {
      break
    }
    foreach item $pins {
      lassign $item pin slack
      set need [expr {$margin - $slack}]
      set setup_paths [find_timing_paths -path_delay max -to $pin]
      if {[llength $setup_paths] && [get_property [lindex $setup_paths 0] slack] < $need + 20} {
        puts "hold: [get_full_name $pin] left at [format %.1f $slack] ps, its setup slack is too small"
        continue
      }
      set cell HB2xp67_ASAP7_75t_L
      if {$need > 8} {
        set cell HB4xp67_ASAP7_75t_L
      }
      incr added
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_end_$added -net_name hold_end_net_$added
    }
    if {[grt::have_routes]} {
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
  puts "hold: $added buffers at endpoints that the repair left"
}

# Electrical repair
# The test pins are released, so the nets that case analysis holds constant
# get buffers too. Left to the placement stage alone, the test enable at the
# partition's clock gates ended at 0.50 ns against the library's 0.32 after
# routing. The margins cover sign-off's extraction, which read slews up to
# 10% above the global routes' estimate.
proc repair_electrical {} {
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 $test_pins
}
