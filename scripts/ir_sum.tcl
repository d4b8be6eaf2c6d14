# tclsh scripts/ir_sum.tcl [PIPE_DIR SLICE_DIR], by default build/signoff/qtm_pipe build/signoff/qtm_slice

package require json

cd [file dirname [file dirname [file normalize [info script]]]]

if {[llength $argv] == 2} {
  lassign $argv pipe_dir slice_dir
} elseif {[llength $argv] == 0} {
  set pipe_dir build/signoff/qtm_pipe
  set slice_dir build/signoff/qtm_slice
} else {
  puts "usage: tclsh scripts/ir_sum.tcl \[PIPE_DIR SLICE_DIR\]"
  exit 1
}

# Worst drop of each rail
# sign-off writes one item a supply net, drop/NET, whose text starts with the
# drop as a share of the supply.
set rails {VDD VSS}
set failures 0
foreach {level folder} [list qtm_pipe $pipe_dir qtm_slice $slice_dir] {
  set file $folder/report.json
  if {![file readable $file]} {
    puts "ir_sum: $file is missing"
    exit 1
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {::json::json2dict $text} report]} {
    puts "ir_sum: $file cannot be read: $report"
    exit 1
  }
  if {![dict exists $report checks ir items]} {
    puts "ir_sum: $file holds no ir check, so it is not from a full run"
    exit 1
  }
  foreach rail $rails {
    set found 0
    foreach item [dict get $report checks ir items] {
      if {[dict get $item name] ne "drop/$rail"} {
        continue
      }
      set found 1
      set text [dict get $item text]
      if {![regexp {^([0-9.eE+-]+) %} $text -> drop] || ![string is double -strict $drop]} {
        puts "ir_sum: $level drop/$rail has no figure: $text"
        exit 1
      }
      set drops($level,$rail) $drop
      set where($level,$rail) $text
    }
    if {!$found} {
      puts "ir_sum: $file has no item drop/$rail"
      exit 1
    }
  }
}

# Sum against the limit
# The partition's drop comes on top of the top's drop at its supply pins, so
# the two add up on each rail.
set limit 2.5
puts [format "%-5s %10s %10s %8s %7s" rail qtm_pipe qtm_slice sum limit]
foreach rail $rails {
  set sum [expr {$drops(qtm_pipe,$rail) + $drops(qtm_slice,$rail)}]
  set verdict [expr {$sum <= $limit ? "" : "over"}]
  if {$sum > $limit} {
    incr failures
  }
  puts [format "%-5s %9.3f%% %9.3f%% %7.3f%% %6.1f%% %s" $rail $drops(qtm_pipe,$rail) $drops(qtm_slice,$rail) $sum $limit $verdict]
}
foreach rail $rails {
  foreach level {qtm_pipe qtm_slice} {
    puts "  $level drop/$rail: $where($level,$rail)"
  }
}

if {$failures} {
  puts "IR SUM FAIL"
  exit 1
}
puts "IR SUM PASS"
