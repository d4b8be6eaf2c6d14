# Floorplan rules of a placed level: openroad -exit -no_init scripts/check_floorplan.tcl
# with LEVEL and BUILD_DIR set, and CHECK_DB to judge a database other than 3_place.odb.

set failures 0
set passes 0

proc result {ok text} {
  global failures passes
  if {$ok} {
    puts "PASS  $text"
    incr passes
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc finish {} {
  global failures passes
  puts "check_floorplan: $passes passed, $failures failed"
  exit [expr {$failures > 0}]
}

proc abort {text} {
  puts "FAIL  $text"
  puts "check_floorplan: cannot judge the floorplan"
  exit 1
}

foreach name {LEVEL BUILD_DIR} {
  if {![info exists ::env($name)]} {
    abort "environment variable $name is not set"
  }
}
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
if {$level ni {qtm_pipe qtm_slice}} {
  abort "unknown level $level"
}
set placed_file $build_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set placed_file $::env(CHECK_DB)
}
set floorplan_file [file join [file dirname $placed_file] 2_1_floorplan.odb]
foreach path [list $placed_file $floorplan_file] {
  if {![file readable $path]} {
    abort "cannot read $path"
  }
}

if {[catch {read_db $placed_file} message]} {
  abort "cannot read $placed_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "$placed_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_text {box} {
  return [format "(%.2f %.2f %.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "Level %s, %s, die %.2f x %.2f um" $level $placed_file $die_width $die_height]

set macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    if {[$master getName] eq "qtm_pipe"} {
      lappend partitions $inst
    } else {
      lappend macros $inst
    }
  }
}

# Starting utilisation
# Synthesised cells with their scan flops and the macros, at the floorplan,
# over the core, less the partitions and channels at the top. The outline
# is rounded to whole rows and sites. At the top, whose own area is a sixth
# of a 2:1 die, half a row of height moves the figure by about one point,
# so 1.5 points are allowed.
set tolerance 1.5
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $floorplan_file} message]} {
  abort "cannot read $floorplan_file: $message"
}
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
set array {}
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "qtm_pipe"} {
    set box [$inst getBBox]
    if {$array eq ""} {
      set array [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $array x0 y0 x1 y1
      set array [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  } elseif {[$master getType] in {CORE BLOCK}} {
    set used [expr {$used + $area}]
  }
}
set core [$floorplan_block getCoreArea]
set available [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$array ne ""} {
  lassign $array x0 y0 x1 y1
  set available [expr {$available - [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
}
set start [expr {100.0 * $used / $available}]
result [expr {abs($start - 53.0) <= $tolerance}] \
  [format "starting utilisation %.2f%% (53%% within %.1f points, %.1f over %.1f um2)" \
    $start $tolerance $used $available]

# Withdrawn memory
set withdrawn {}
foreach inst [$block getInsts] {
  if {[string match fakeram_256x64* [[$inst getMaster] getName]]} {
    lappend withdrawn [$inst getName]
  }
}
result [expr {[llength $withdrawn] == 0}] "no fakeram_256x64 instance [join $withdrawn]"

# Partition array and channels
if {$level eq "qtm_slice"} {
  result [expr {[llength $partitions] == 4}] "four qtm_pipe partitions ([llength $partitions])"
  set lefts {}
  set bottoms {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend lefts [$box xMin]
    lappend bottoms [$box yMin]
    result [expr {[$inst getOrient] eq "R0"}] "[$inst getName] in orientation N ([$inst getOrient])"
  }
  set lefts [lsort -integer -unique $lefts]
  set bottoms [lsort -integer -unique $bottoms]
  if {[llength $lefts] == 2 && [llength $bottoms] == 2} {
    set sample [[lindex $partitions 0] getMaster]
    set column_gap [microns [expr {[lindex $lefts 1] - [lindex $lefts 0] - [$sample getWidth]}]]
    set row_gap [microns [expr {[lindex $bottoms 1] - [lindex $bottoms 0] - [$sample getHeight]}]]
    result [expr {$column_gap > 0 && $column_gap <= 12.0 + 1e-6}] [format "column channel %.3f um (at most 12)" $column_gap]
    result [expr {$row_gap > 0 && $row_gap <= 12.0 + 1e-6}] [format "row channel %.3f um (at most 12)" $row_gap]
  } else {
    result 0 "partitions form a 2 x 2 array"
  }
  set region_names {}
  foreach region [$block getRegions] {
    lappend region_names [$region getName]
  }
  foreach name {clock_root crossing row_channel_west} {
    result [expr {$name in $region_names}] "channel region $name declared"
  }
  result [expr {[llength [$block getBlockages]] >= 3}] \
    "plain channel parts blocked ([llength [$block getBlockages]] placement blockages)"
}

# Keep-outs
# No row and no standard cell within 0.54 um of a macro or partition.
set halo [expr {round(0.54 * $dbu)}]
set intruders {}
foreach inst [concat $macros $partitions] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      lappend intruders "row [$row getName] at [$inst getName]"
    }
  }
}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] getType] eq "BLOCK"} {
    continue
  }
  set cell_box [$cell getBBox]
  foreach inst [concat $macros $partitions] {
    set box [$inst getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo - 1 && [$cell_box xMax] > [$box xMin] - $halo + 1
        && [$cell_box yMin] < [$box yMax] + $halo - 1 && [$cell_box yMax] > [$box yMin] - $halo + 1} {
      lappend intruders "cell [$cell getName] at [$inst getName]"
    }
  }
}
result [expr {[llength $intruders] == 0}] \
  "keep-outs of 0.54 um around [llength [concat $macros $partitions]] blocks [lrange $intruders 0 4]"

# Macro orientation
# Pins of the memories are on one vertical edge on M4, so no macro may be
# rotated. In a partition each register file faces another one across
# its pin channel.
set rotated {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend rotated "[$inst getName] [$inst getOrient]"
  }
}
result [expr {[llength $rotated] == 0}] "memories unrotated [join $rotated]"

proc pin_edge_x {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    return [list [$box xMin] west]
  }
  return [list [$box xMax] east]
}

if {$level eq "qtm_pipe"} {
  set regfiles {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend regfiles $inst
    }
  }
  set lonely {}
  foreach inst $regfiles {
    lassign [pin_edge_x $inst] x side
    set partner ""
    foreach other $regfiles {
      lassign [pin_edge_x $other] other_x other_side
      set gap [microns [expr {$side eq "west" ? $x - $other_x : $other_x - $x}]]
      set overlap [expr {[[$inst getBBox] yMin] < [[$other getBBox] yMax] && [[$other getBBox] yMin] < [[$inst getBBox] yMax]}]
      if {$other ne $inst && $other_side ne $side && $overlap && $gap > 0 && $gap <= 12.0} {
        set partner $other
      }
    }
    if {$partner eq ""} {
      lappend lonely [$inst getName]
    }
  }
  result [expr {[llength $regfiles] == 8 && [llength $lonely] == 0}] \
    "[llength $regfiles] register files, each facing its pair across a pin channel [join $lonely]"
}

# Pin sides
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  }
  return inside
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr checked
  set side [pin_side $bterm]
  set box [$bterm getBBox]
  if {$level eq "qtm_pipe"} {
    if {[string match evt_* $name]} {
      set expected north
    } elseif {$name eq "core_clk"} {
      set expected west
      set middle [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
      if {abs($middle - [$die dy] / 2.0) > 2.0 * $dbu} {
        lappend misplaced "$name off the middle of the west edge"
      }
    } else {
      set expected west
    }
  } else {
    if {[regexp {^evt([0-3])_} $name -> pipe]} {
      set expected north
      set span($pipe) [lsort -integer [concat [expr {[info exists span($pipe)] ? $span($pipe) : {}}] [$box xMin] [$box xMax]]]
    } elseif {[regexp {^(ahb_|tmr_|irq_|hclk$|hresetn$)} $name]} {
      set expected west
    } elseif {[regexp {^(scan_|test_mode$)} $name]} {
      set expected south
    } elseif {$name in {core_clk core_rst_n}} {
      set expected $side
      set corner [expr {hypot([$box xMin] - [$die xMin], [$box yMin] - [$die yMin]) / $dbu}]
      if {$side ni {west south} || $corner > 5.0} {
        lappend misplaced [format "%s %.1f um from the south-west corner" $name $corner]
      }
    } else {
      set expected none
    }
  }
  if {$side ne $expected} {
    lappend misplaced "$name on $side, not $expected"
  }
}
if {$level eq "qtm_slice" && [llength $partitions] == 4} {
  # Pipe order west to east, pipes 0 and 1 over column A, 2 and 3 over column B
  set columns {}
  foreach inst $partitions {
    lappend columns [[$inst getBBox] xMin]
  }
  set columns [lsort -integer -unique $columns]
  set width [[[lindex $partitions 0] getMaster] getWidth]
  for {set pipe 0} {$pipe < 4} {incr pipe} {
    if {![info exists span($pipe)]} {
      lappend misplaced "no evt${pipe}_ port"
      continue
    }
    set column [lindex $columns [expr {$pipe / 2}]]
    if {[lindex $span($pipe) 0] < $column || [lindex $span($pipe) end] > $column + $width} {
      lappend misplaced "evt${pipe}_ ports not above their column"
    }
    if {$pipe > 0 && [info exists span([expr {$pipe - 1}])]
        && [lindex $span([expr {$pipe - 1}]) end] > [lindex $span($pipe) 0]} {
      lappend misplaced "evt${pipe}_ ports not east of evt[expr {$pipe - 1}]_"
    }
  }
}
result [expr {$checked > 0 && [llength $misplaced] == 0}] \
  "$checked signal pins on their edges [lrange $misplaced 0 5]"

# Threshold flavours
set cells 0
set super_low 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr super_low
    }
  }
}
set share [expr {$cells ? 100.0 * $super_low / $cells : 100.0}]
result [expr {$cells > 0 && $share <= 32.0}] [format "SLVT %d of %d cells, %.1f%% (at most 32%%)" $super_low $cells $share]

# Routing layers
set limit [expr {$level eq "qtm_pipe" ? "M6" : "M7"}]
set tech [[ord::get_db] getTech]
set limit_number [[$tech findLayer $limit] getRoutingLevel]
set max_layer [$block getMaxRoutingLayer]
result [expr {$max_layer > 0 && $max_layer <= $limit_number}] \
  "signal routing limited to $limit (flow setting: routing level $max_layer)"
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_number} {
        lappend high [$bterm getName]
      }
    }
  }
}
result [expr {[llength $high] == 0}] "no signal pin above $limit [lrange $high 0 4]"

# Supply pins
set loose {}
set supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supplies
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {$supplies > 0 && [llength $loose] == 0}] "$supplies supply pins on a net of their kind [lrange $loose 0 4]"
set pin_layer [expr {$level eq "qtm_pipe" ? "M6" : "M9"}]
foreach net_name {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  result [expr {$layers eq $pin_layer}] "$net_name pins on $pin_layer ([join $layers])"
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    result 0 "$net_name has a grid"
    continue
  }
  set grid_ok [expr {![catch {check_power_grid -net $net_name} message]}]
  result $grid_ok "$net_name grid connects every shape and supply pin [expr {$grid_ok ? {} : $message}]"
}

# Scan chains
# Each chain is read from the database, from its scan_in port through one SI
# after another, across any buffers that repair added, and must end on its
# scan_out port. At the top, bits 0 to 35 belong to the partitions.
if {$level eq "qtm_pipe"} {
  set own_first 0
  set own_last 8
} else {
  set own_first 36
  set own_last 48
}
set planned [expr {$own_last - $own_first + 1}]
set synchroniser_file $build_dir/synchronisers.txt
if {![file readable $synchroniser_file]} {
  abort "cannot read $synchroniser_file"
}
set synchronisers {}
set list [open $synchroniser_file]
foreach name [split [read $list] \n] {
  if {$name ne ""} {
    dict set synchronisers $name 1
  }
}
close $list

proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master eq "qtm_pipe" && [string match scan_in* $pin]} {
        lappend loads [list partition $inst $pin]
      } elseif {[string match SDFH* $master] && $pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

proc scan_clock {inst} {
  global clock_sources
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return none
  }
  set key [$net getName]
  if {[info exists clock_sources($key)]} {
    return $clock_sources($key)
  }
  set source unknown
  set inverted 0
  for {set step 0} {$step < 64 && $net ne "NULL" && $source eq "unknown"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} {
        continue
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$cell findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[$cell findITerm A] getNet]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set next [[$cell findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
    }
    set net $next
  }
  if {$inverted} {
    append source _inverted
  }
  set clock_sources($key) $source
  return $source
}

set chain_members {}
set chains_found 0
set broken {}
set longest 0
set mixed {}
set synchronised {}
for {set index $own_first} {$index <= $own_last} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$index\] missing or unconnected"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set flops {}
  while {1} {
    set next {}
    set ports {}
    foreach load $loads {
      if {[lindex $load 0] eq "flop"} {
        lappend next [lindex $load 1]
      } elseif {[lindex $load 0] eq "port"} {
        lappend ports [lindex $load 1]
      }
    }
    if {[llength $flops] && ![llength $next] && $ports eq [list "scan_out\[$index\]"]} {
      break
    }
    if {[llength $next] != 1 || [llength $ports]} {
      lappend broken "chain $index stops after [llength $flops] flops at [llength $next] SI pins and ports [join $ports]"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $chain_members $flop]} {
      lappend broken "chain $index reaches [$flop getName] of chain [dict get $chain_members $flop]"
      break
    }
    dict set chain_members $flop $index
    lappend flops $flop
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {[llength $flops]} {
    incr chains_found
  }
  set longest [expr {max($longest, [llength $flops])}]
  set clocks {}
  foreach flop $flops {
    dict incr clocks [scan_clock $flop]
    if {[dict exists $synchronisers [string map {\\ {}} [$flop getName]]]} {
      lappend synchronised [$flop getName]
    }
  }
  if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] ni {core_clk hclk}} {
    lappend mixed "chain $index ($clocks)"
  }
}
result [expr {$chains_found == $planned}] "$chains_found of $planned own chains start on scan_in\[$own_first:$own_last\]"
result [expr {[llength $broken] == 0}] "every own chain ends on its scan_out, driven by its last flop [lrange $broken 0 3]"
result [expr {$longest > 0 && $longest <= 380}] "at most 380 flops in a chain (longest $longest)"
result [expr {[llength $mixed] == 0}] "one clock per chain, core_clk or hclk [lrange $mixed 0 3]"
result [expr {[llength $synchronised] == 0}] "no synchroniser in a chain [lrange $synchronised 0 3]"
set scan_flops 0
set outside {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chain_members $inst]} {
      lappend outside [$inst getName]
    }
  }
}
result [expr {$scan_flops > 0 && [llength $outside] == 0}] \
  "[expr {$scan_flops - [llength $outside]}] of $scan_flops scan flops in a chain [lrange $outside 0 3]"

# Partition chains pass the top unstitched, bits 9k to 9k + 8 to one partition each.
if {$level eq "qtm_slice"} {
  set misrouted {}
  set owners {}
  for {set index 0} {$index < 36} {incr index} {
    set group [expr {$index / 9}]
    set pin "scan_in\[[expr {$index % 9}]\]"
    set port [$block findBTerm "scan_in\[$index\]"]
    set targets {}
    if {$port ne "NULL"} {
      foreach load [scan_loads [$port getNet]] {
        lappend targets $load
      }
    }
    if {[llength $targets] != 1 || [lindex $targets 0 0] ne "partition" || [lindex $targets 0 2] ne $pin} {
      lappend misrouted "scan_in\[$index\]"
      continue
    }
    set partition [lindex $targets 0 1]
    if {![dict exists $owners $group]} {
      dict set owners $group $partition
    }
    if {[dict get $owners $group] ne $partition} {
      lappend misrouted "scan_in\[$index\]"
    }
    set out [$partition findITerm "scan_out\[[expr {$index % 9}]\]"]
    set reached {}
    if {$out ne "NULL"} {
      foreach load [scan_loads [$out getNet]] {
        lappend reached [lindex $load 1]
      }
    }
    if {$reached ne [list "scan_out\[$index\]"]} {
      lappend misrouted "scan_out\[$index\]"
    }
  }
  result [expr {[llength $misrouted] == 0 && [llength [lsort -unique [dict values $owners]]] == 4}] \
    "scan bits 0 to 35 pass straight to four partitions, nine each [lrange $misrouted 0 3]"
}

finish
