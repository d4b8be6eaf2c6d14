# Hand-off timing view of qtm_pipe or qtm_slice at one corner

# common.tcl is written for openroad, and this session runs in sta.
proc suppress_message {tool id} {
  suppress_msg $id
}
source $::env(FLOW_DIR)/common.tcl

set corner $::env(VIEW_CORNER)
set step $::env(VIEW_STEP)
set handoff_dir $build_dir/handoff
set delays_file $build_dir/logs/handoff_${corner}_ocv.sdf

# Libraries
foreach {tag flavour} $cell_flavours {
  foreach file [cell_liberty $corner $flavour] {
    read_liberty $file
  }
}
foreach view [macro_views] {
  read_liberty [lindex $view 2]
}

# Netlists
# The top is timed flat, with the partition's own netlist and SPEF in each
# instance, as sign-off times it. The partition's views hold one number for
# each check, taken at a single slew on its pins, and so miss the slew that the
# top's buffers give there (78.65 ps at u_pipe1/evt_valid on trial11, which
# costs 21.5 ps in the first hold buffer).
# Fill, decap and tap cells of flavours that have no Liberty become empty black boxes.
suppress_message STA 198
if {$level eq "qtm_slice"} {
  read_verilog $partition_dir/6_final.v
}
read_verilog $build_dir/6_final.v
link_design $level

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "qtm_pipe"} {
    lappend partitions [get_full_name $cell]
  }
}
if {$level eq "qtm_slice" && [llength $partitions] != 4} {
  puts "Error: [llength $partitions] partitions linked to the partition's netlist, not 4"
  exit 1
}

# Parasitics
# The top is read first, so that each partition's port nets join the network of
# the top net outside the port.
read_spef $build_dir/6_final.spef
foreach partition $partitions {
  read_spef -path $partition $partition_dir/6_final.spef
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
  puts $annotation
  puts "Error: nets without their whole parasitics"
  exit 1
}

# Constraints
# The SDC's output loads are never set. The view puts each output net's own
# capacitance on its pin and a reader adds its load to that, so delays taken
# with the 4 fF would count it twice (11.5 ps on irq_burst's BUFx2 at SS). A
# set_load 0 after the SDC left the 4 fF in the delays, probably because the
# SDC's clock arrival had already timed the nets with it.
# The input drivers are set for the delays, since they give the slew that a
# reader's own driver gives at each pin, and left out of the view, because the
# view writer would count each driver into every arc. The top's SDC has no
# guard for this like the partition's, and one there would change the stage
# stamps and rerun its layout.
set ignored_commands set_load
if {$step eq "view"} {
  lappend ignored_commands set_driving_cell
}
foreach command $ignored_commands {
  rename $command kept_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_constraints
foreach command $ignored_commands {
  rename $command {}
  rename kept_$command $command
}
set_propagated_clock [all_clocks]

set constraints_file $build_dir/logs/handoff_${corner}_$step.sdc
write_sdc -no_timestamp $constraints_file
set channel [open $constraints_file]
set constraints [read $channel]
close $channel
foreach command $ignored_commands {
  if {[string first $command $constraints] >= 0} {
    puts "Error: the constraints of the $step session still hold $command"
    exit 1
  }
}

# On-chip variation
# The view writer sets the SDC's derates aside, so a view would carry no OCV
# and its setup and hold margins at the inputs would read 5% of the path and
# the clock short. The session's delays go out as SDF, come back scaled by
# the SDC's derates, early into the minimum and late into the maximum, and
# the view is written from them. A reader then sets no derate on the view's
# cell.
if {$step eq "delays"} {
  set derates {}
  foreach line [split $constraints \n] {
    if {[regexp {^set_timing_derate (-cell_delay |-net_delay )?-(early|late) ([0-9.]+)( \[get_lib_cells \{[^/]+/([^\}]+)\}\])?$} $line \
           -> type side value - cell]} {
      set key [expr {$cell ne "" ? $cell : [string trim $type]}]
      dict set derates $key $side $value
    }
  }
  foreach type {-cell_delay -net_delay} {
    foreach side {early late} {
      if {![dict exists $derates $type $side] && [dict exists $derates {} $side]} {
        dict set derates $type $side [dict get $derates {} $side]
      }
    }
  }
  if {![dict exists $derates -cell_delay late] || ![dict exists $derates -net_delay late]} {
    puts "Error: no derates in the constraints of the view"
    exit 1
  }

  # sta puts each input driver's delay on the wires from its port (4.37 ps
  # from core_clk to clkbuf_trunk_1 at SS), so those wires are left out. The
  # view session times them from an ideal source, as a reader adds its own
  # driver.
  set raw_file $build_dir/logs/handoff_$corner.sdf
  write_sdf -no_timestamp -no_version $raw_file
  set in [open $raw_file]
  set out [open $delays_file w]
  set scaled 0
  set port_wires 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell]} {
      set cell_factors [expr {[dict exists $derates $cell] ? [dict get $derates $cell] : [dict get $derates -cell_delay]}]
    } elseif {[regexp {^\s*\(INTERCONNECT ([^/ ]+) } $line]} {
      incr port_wires
      continue
    } elseif {[regexp {^\s*\((IOPATH|INTERCONNECT) } $line -> kind]} {
      set factors [expr {$kind eq "INTERCONNECT" ? [dict get $derates -net_delay] : $cell_factors}]
      set matches [regexp -all -inline -indices {\(([-0-9.eE]*):[-0-9.eE]*:([-0-9.eE]*)\)} $line]
      for {set index [expr {[llength $matches] - 3}]} {$index >= 0} {incr index -3} {
        lassign [lrange $matches $index [expr {$index + 2}]] - minimum maximum
        foreach {range side} [list $maximum late $minimum early] {
          set value [string range $line {*}$range]
          if {$value ne ""} {
            set line [string replace $line {*}$range [expr {$value * [dict get $factors $side]}]]
          }
        }
      }
      incr scaled
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$scaled} {
    puts "Error: no delays in $raw_file"
    exit 1
  }
  file delete $raw_file
  puts "handoff_view: $scaled delays scaled by the derates [dict get $derates -cell_delay] (cells), [dict get $derates -net_delay] (wires), $port_wires wires from input ports left out"
  exit
}

# View
# An SDF line without a condition, beside the same arc under conditions, matches
# no arc of the kit's Liberty. The arc takes its delays from the conditional lines.
suppress_message STA 191
set_operating_conditions -analysis_type on_chip_variation
read_sdf $delays_file
file delete $delays_file

sta::redirect_string_begin
report_annotated_delay -cell -net -report_unannotated -max_lines 20
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {cell arcs\s+(\d+)\s+(\d+)\s+(\d+)} $annotation -> total annotated missing] || $missing} {
  puts "Error: cell arcs without scaled delays"
  exit 1
}

write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/${level}_$corner.lib
report_clock_latency -include_internal_latency
