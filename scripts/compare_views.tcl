# [VIEW_DIR=build/qtm_slice/handoff SLICE_DIR=build/signoff/qtm_slice PIPE_DIR=build/signoff/qtm_pipe TOLERANCE=5] tclsh scripts/compare_views.tcl

cd [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set view_dir [setting VIEW_DIR build/qtm_slice/handoff]
set view_lib [setting VIEW_LIB $view_dir/qtm_slice_SS.lib]
set view_netlist [setting VIEW_NETLIST $view_dir/qtm_slice.v]
set out_dir [setting COMPARE_DIR build/checks/views]
set tolerance [setting TOLERANCE 5]
set threads [setting THREADS 3]

# Named paths
# AHB address and write data into the hclk registers, two event inputs into
# the partitions, a timer input, the scan inputs of a core_clk chain and of the
# hclk chain, and registers to the scan outputs of the top's own chain and of
# one of pipe 3's chains, to the interrupt and to AHB read data.
set ports [setting VIEW_PORTS {
  ahb_haddr[4] ahb_hwdata[17] evt1_valid evt2_queue[3] tmr_time[5] scan_in[40] scan_in[48]
  scan_out[40] scan_out[31] irq_burst ahb_hrdata[9]
}]

file mkdir $out_dir
foreach side {flat view} {
  set slack_file($side) $out_dir/slack_$side.txt
  file delete -force $slack_file($side)
  set log $out_dir/slack_$side.log
  if {[catch {exec env SIDE=$side SLACK_FILE=$slack_file($side) VIEW_PORTS=$ports VIEW_LIB=$view_lib VIEW_NETLIST=$view_netlist \
                sta -no_init -no_splash -threads $threads -exit scripts/view_slack.tcl >& $log}]
      || ![file readable $slack_file($side)]} {
    puts "compare_views: the $side side failed, see $log"
    exit 1
  }
  set channel [open $slack_file($side)]
  foreach line [split [string trim [read $channel]] \n] {
    set result($side,[lindex $line 0]) [lrange $line 1 end]
  }
  close $channel
}

# Table
# The view's slack counts from the flat side's time at the port: its arrival
# for an input, its required time for an output. An input's arrival is taken
# before the SDC's driving cell, whose delay the flat side counts into its data
# path, so the view side's path from the port to the view's pin, which is that
# driver's delay, is added.
set faults 0
set rows {}
foreach port $ports {
  set missing {}
  foreach side {flat view} {
    if {![info exists result($side,$port)] || [lindex $result($side,$port) 0] eq "missing"} {
      lappend missing "$side: [expr {[info exists result($side,$port)] ? [lindex $result($side,$port) 1] : {no result}}]"
    }
  }
  if {[llength $missing]} {
    puts "compare_views: $port has no path ([join $missing {, }])"
    incr faults
    continue
  }
  lassign $result(flat,$port) direction flat_slack flat_start_arrival flat_end_arrival flat_required start end
  lassign $result(view,$port) - - view_start_arrival view_end_arrival view_required
  if {$direction eq "input"} {
    set view_slack [expr {$view_required - $flat_start_arrival - ($view_end_arrival - $view_start_arrival)}]
    set path "$port to $end"
  } else {
    set view_slack [expr {$flat_required - $view_end_arrival}]
    set path "$start to $port"
  }
  set difference [expr {$view_slack - $flat_slack}]
  set verdict ok
  if {abs($difference) > $tolerance} {
    set verdict FAIL
    incr faults
  }
  lappend rows [list $path [format %.1f $flat_slack] [format %.1f $view_slack] [format %+.1f $difference] $verdict]
}

set report [open $out_dir/compare_views.rpt w]
foreach channel [list stdout $report] {
  puts $channel "view: $view_lib"
  puts $channel "flat: [lindex [split [string trim [exec grep -m1 {^flat_timing: .* instances} $out_dir/slack_flat.log]] \n] 0]"
  foreach row $rows {
    puts $channel [format "%-90s %9s %9s %8s %s" {*}$row]
  }
}
close $report

if {$faults || ![llength $rows]} {
  puts "VIEW COMPARISON FAIL: $faults of [llength $ports] paths missing or off by more than $tolerance ps"
  exit 1
}
puts "VIEW COMPARISON PASS: [llength $rows] paths within $tolerance ps"
