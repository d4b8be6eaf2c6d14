# Scan chain stitching of a placed level

# Chains of each level and clock, first and last index
set scan_chain_plan {
    qtm_pipe {core_clk {0 8}}
    qtm_slice {core_clk {36 47} hclk {48 48}}
}
set scan_chain_limit 380

# Clock port behind a clock pin
# Buffers and inverters are passed, and a clock gate from GCLK to CLK. Flops
# behind an odd number of inverters shift on the other edge, so they form a
# clock of their own that no chain is planned for.
proc scan_clock_source {iterm} {
    set inverted 0
    for {set step 0} {$step < 64} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "[$bterm getName]_inverted" : [$bterm getName]}]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set iterm [$inst findITerm A]
            set inverted [expr {!$inverted}]
        } else {
            error "clock net [$net getName] is driven by [$inst getName] ($master), which is no buffer, inverter or clock gate"
        }
    }
    error "clock of [[$iterm getInst] getName] not traced to a port in 64 cells"
}

# Driving pin of a net
proc scan_driver {net} {
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                return $iterm
            }
        }
    }
    return ""
}

# Unloaded buffers and tie cells
# Removes the cell when its output drives nothing, then the buffer or tie
# cell before it if that drives nothing else.
proc scan_remove_unloaded {inst} {
    while {$inst ne ""} {
        set output_net NULL
        set input_net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set output_net [$iterm getNet]
            } elseif {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set input_net [$iterm getNet]
            }
        }
        if {$output_net ne "NULL" && ([$output_net getITermCount] > 1 || [llength [$output_net getBTerms]])} {
            return
        }
        odb::dbInst_destroy $inst
        if {$output_net ne "NULL"} {
            odb::dbNet_destroy $output_net
        }
        set inst ""
        set driver [scan_driver $input_net]
        if {$driver ne "" && [regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} {
            set inst [$driver getInst]
        }
    }
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    if {![dict exists $::scan_chain_plan $::level]} {
        error "stitch_scan_chains: no chain plan for $::level"
    }
    set plan [dict get $::scan_chain_plan $::level]

    set synchronisers [read_synchronisers]

    # Scan flops by clock
    set domains {}
    set sources {}
    set unscanned {}
    set flop_count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set plain_name [string map {\\ {}} [$inst getName]]
        if {[string match DFFHQN* $master] && ![dict exists $synchronisers $plain_name]} {
            lappend unscanned $plain_name
        }
        if {![string match SDFH* $master]} {
            continue
        }
        if {[dict exists $synchronisers $plain_name]} {
            error "stitch_scan_chains: synchroniser $plain_name is a scan flop"
        }
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            error "stitch_scan_chains: scan flop $plain_name is not placed"
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            error "stitch_scan_chains: scan flop $plain_name has no clock"
        }
        set key [$clock_net getName]
        if {![dict exists $sources $key]} {
            dict set sources $key [scan_clock_source [$inst findITerm CLK]]
        }
        dict lappend domains [dict get $sources $key] $inst
        incr flop_count
    }
    if {[llength $unscanned]} {
        error "stitch_scan_chains: [llength $unscanned] plain flops are neither scan flops nor synchronisers, such as [lrange $unscanned 0 2]"
    }
    dict for {clock flops} $domains {
        if {![dict exists $plan $clock]} {
            error "stitch_scan_chains: [llength $flops] scan flops on $clock, for which $::level plans no chain"
        }
    }

    # Order and cut
    # Flops are taken in a serpentine over horizontal bands, and the path is
    # cut into runs of equal count. A band of sqrt(3 A / n) gives the
    # shortest path for n flops spread over an area A.
    set chains {}
    dict for {clock range} $plan {
        lassign $range first last
        set count [expr {$last - $first + 1}]
        if {![dict exists $domains $clock]} {
            error "stitch_scan_chains: $::level plans chains $first to $last for $clock, which clocks no scan flop"
        }
        set flops [dict get $domains $clock]
        set total [llength $flops]
        set longest [expr {($total + $count - 1) / $count}]
        if {$longest > $::scan_chain_limit} {
            error "stitch_scan_chains: $total $clock flops in $count chains need $longest per chain, over the limit of $::scan_chain_limit"
        }
        if {$total < $count} {
            error "stitch_scan_chains: $total $clock flops cannot fill $count chains"
        }

        set xs {}
        set ys {}
        foreach flop $flops {
            lassign [$flop getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set y_low [lindex $ys 0]
        set area [expr {double([lindex $xs end] - [lindex $xs 0]) * ([lindex $ys end] - $y_low)}]
        set band [expr {max(1.0, sqrt(3.0 * $area / $total))}]
        set keyed {}
        foreach flop $flops {
            lassign [$flop getLocation] x y
            set row [expr {int(($y - $y_low) / $band)}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
        }
        set path {}
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend path [lindex $item 2]
        }

        for {set offset 0} {$offset < $count} {incr offset} {
            set start [expr {$offset * $total / $count}]
            set end [expr {($offset + 1) * $total / $count - 1}]
            dict set chains [expr {$first + $offset}] [list $clock [lrange $path $start $end]]
        }
    }

    # Ports and flops
    set lines [list "# chain clock length flops from scan_in to scan_out"]
    set stitched 0
    foreach index [lsort -integer [dict keys $chains]] {
        lassign [dict get $chains $index] clock flops
        set names {}
        foreach flop $flops {
            lappend names [string map {\\ {}} [$flop getName]]
        }
        foreach end [list [lindex $names 0] [lindex $names end]] {
            if {[dict exists $synchronisers $end]} {
                error "stitch_scan_chains: chain $index ends on synchroniser $end"
            }
        }

        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "stitch_scan_chains: $::level has no port scan_in\[$index\] or scan_out\[$index\]"
        }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $net
        }
        if {[$net getITermCount]} {
            error "stitch_scan_chains: scan_in\[$index\] already has loads"
        }

        # Chain
        # The swap left every SI on its own flop's QN, which global placement
        # may have buffered. Anything else means the level is stitched already.
        set wire 0
        set previous ""
        foreach flop $flops {
            set scan_input [$flop findITerm SI]
            set output_net [[$flop findITerm QN] getNet]
            set first_driver [scan_driver [$scan_input getNet]]
            set driver $first_driver
            while {$driver ne "" && [$driver getInst] ne $flop && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set driver [scan_driver [[[$driver getInst] findITerm A] getNet]]
            }
            if {$driver eq "" || [$driver getInst] ne $flop} {
                error "stitch_scan_chains: SI of [$flop getName] is not on its own QN, so the level is stitched already"
            }
            $scan_input disconnect
            if {[$first_driver getInst] ne $flop} {
                scan_remove_unloaded [$first_driver getInst]
            }
            $scan_input connect $net
            set net $output_net
            if {$previous ne ""} {
                lassign [$previous getLocation] x0 y0
                lassign [$flop getLocation] x1 y1
                incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set previous $flop
        }

        # Constant on scan_out
        # The RTL drives the port low, which synthesis left as a tie cell,
        # possibly behind buffers. They go once the port has the last QN.
        set old_net [$scan_out getNet]
        set constant ""
        if {$old_net ne "NULL"} {
            set driver [scan_driver $old_net]
            while {$driver ne ""} {
                set inst [$driver getInst]
                set master [[$inst getMaster] getName]
                if {$constant eq ""} {
                    set constant $inst
                }
                if {[string match TIE* $master]} {
                    break
                } elseif {[string match BUF* $master]} {
                    set driver [scan_driver [[$inst findITerm A] getNet]]
                } else {
                    error "stitch_scan_chains: scan_out\[$index\] is driven through [$inst getName] ($master), not by a constant"
                }
            }
            $scan_out disconnect
        }
        $scan_out connect $net
        if {$constant ne ""} {
            scan_remove_unloaded $constant
        } elseif {$old_net ne "NULL" && [$old_net getITermCount] == 0} {
            odb::dbNet_destroy $old_net
        }

        lappend lines "$index $clock [llength $names] [join $names]"
        puts [format "stitch_scan_chains: chain %2d on %s, %d flops, %.0f um between flops" \
            $index $clock [llength $names] [expr {double($wire) / [$block getDbUnitsPerMicron]}]]
        incr stitched [llength $names]
    }
    if {$stitched != $flop_count} {
        error "stitch_scan_chains: $stitched of $flop_count scan flops stitched"
    }
    set chain_file [open $::build_dir/scan_chains.txt w]
    puts $chain_file [join $lines \n]
    close $chain_file
    puts "stitch_scan_chains: $flop_count scan flops in [dict size $chains] chains, listed in $::build_dir/scan_chains.txt"
}
