# CORNER=SS|FF [SLICE_DIR=build/signoff/qtm_slice PIPE_DIR=build/signoff/qtm_pipe] sta -no_init -no_splash -threads 4 -exit scripts/clock_flat.tcl

set env(MODE) func
set flat_load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# Register clock pins by level
# The insertion of a register is midway between its early and late arrival,
# which is the underated tree delay and the figure sign-off gives for each
# level. Registers clocked on the falling edge are measured from that edge.
# The timer counts the SRAMs among the registers, and they are left to their
# own list below.
set clock [get_clocks core_clk]
set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
set levels [concat top $pipes]
foreach level $levels {
  set insertion($level) {}
}
set unclocked {}
foreach {edge pins} [list rise [all_registers -rise_clock core_clk -edge_triggered -clock_pins] \
                         fall [all_registers -fall_clock core_clk -edge_triggered -clock_pins]] {
  set offset [expr {$edge eq "rise" ? 0.0 : $fall_edge}]
  foreach pin $pins {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    set name [get_full_name $pin]
    # A pin that no clock reaches reads as infinite.
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      lappend unclocked $name
      continue
    }
    set level [lindex [split $name /] 0]
    if {$level ni $pipes} {
      set level top
    }
    lappend insertion($level) [list [expr {($early + $late) / 2 - $offset}] [expr {$late - $offset}] $name]
  }
}
if {[llength $unclocked]} {
  puts "clock_flat: [llength $unclocked] register clock pins of core_clk have no arrival, such as [lrange $unclocked 0 2]"
  exit 1
}

# SRAM clock pins
set memory_arrivals {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      lappend memory_arrivals [list [expr {($early + $late) / 2}] $late [get_full_name $pin]]
    }
  }
}

set report $out_dir/clock_flat_$corner.rpt
set channel [open $report w]
set failures 0

# Insertion
set insertion_limit 595.0
set all {}
foreach level $levels {
  lappend all {*}$insertion($level)
}
set latest [lindex [lsort -real -index 0 $all] end]
set late_latest [lindex [lsort -real -index 1 $all] end]
set earliest [lindex [lsort -real -index 0 $all] 0]
set line [format "clock_flat %s: %d registers, insertion %.1f to %.1f ps (limit %.0f), latest at %s, late arrival up to %.1f ps" \
  $corner [llength $all] [lindex $earliest 0] [lindex $latest 0] $insertion_limit [lindex $latest 2] [lindex $late_latest 1]]
puts $line
puts $channel $line
if {[lindex $latest 0] > $insertion_limit} {
  incr failures
}

# Skew across levels
# Port budgets count from the mean arrival of each level's registers, so the
# mean is what moves a path that crosses between levels. The spread inside a
# level is that level's own skew, which sign-off judges.
set skew_limit 100.0
set means {}
foreach level $levels {
  set values [lmap entry $insertion($level) {lindex $entry 0}]
  if {![llength $values]} {
    puts "clock_flat: $level has no register on core_clk"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $level $mean
  set line [format "  %-8s %6d registers, mean %.1f ps, %.1f to %.1f ps" $level [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  puts $line
  puts $channel $line
}
set skew [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
set line [format "clock_flat %s: skew of the level means %.1f ps (limit %.0f), all registers spread over %.1f ps" \
  $corner $skew $skew_limit [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
puts $line
puts $channel $line
if {$skew > $skew_limit} {
  incr failures
}

# SRAM arrivals
set values [lmap entry $memory_arrivals {lindex $entry 0}]
if {[llength $values]} {
  set line [format "clock_flat %s: %d SRAM clock pins, %.1f to %.1f ps, mean %.1f ps" $corner [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
} else {
  set line "clock_flat $corner: no SRAM clock pin found"
  incr failures
}
puts $line
puts $channel $line

puts $channel "\nSRAM clock pins (insertion, late arrival, pin)"
foreach entry [lsort -real -index 0 $memory_arrivals] {
  puts $channel [format "%8.1f %8.1f  %s" {*}$entry]
}
puts $channel "\nRegisters (insertion, late arrival, pin)"
foreach entry [lsort -real -decreasing -index 0 $all] {
  puts $channel [format "%8.1f %8.1f  %s" {*}$entry]
}
close $channel
puts "clock_flat: report in $report"

if {$failures} {
  puts "CLOCK FLAT FAIL $corner"
  exit 1
}
puts "CLOCK FLAT PASS $corner"
