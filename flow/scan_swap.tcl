# Scan flop swap, DFFHQN to SDFH of the same drive and flavour

# Synchroniser flops of the level, as a dict of their names
proc read_synchronisers {} {
    set synchronisers {}
    set list [open $::build_dir/synchronisers.txt]
    foreach name [split [read $list] \n] {
        if {$name ne ""} {
            dict set synchronisers $name 1
        }
    }
    close $list
    return $synchronisers
}

# The masters differ in pin count, which odb's swapMaster refuses, so each flop is
# rebuilt under its own name on the same nets and place. SE goes to scan_en and SI to
# the flop's own QN until the chains are stitched, which loads every output as a chain
# will. Synchroniser flops stay plain, since a chain must never start or end on them,
# and the asynchronous reset synchroniser (DFFASRHQN) has no scan twin.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    set synchronisers [read_synchronisers]

    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "swap_scan_flops: $::level has no scan_en net"
    }

    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $synchronisers [string map {\\ {}} $name]]} {
            incr kept
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]

        $inst rename "${name}_plain"
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        [$scan_flop findITerm SI] connect [dict get $nets QN]
        $scan_flop setOrient $orient
        $scan_flop setLocation {*}$location
        $scan_flop setPlacementStatus $status
        odb::dbInst_destroy $inst
        incr swapped
    }

    if {$kept != [dict size $synchronisers]} {
        error "swap_scan_flops: found $kept of [dict size $synchronisers] synchroniser flops"
    }
    puts "swap_scan_flops: $swapped flops swapped for scan, $kept synchroniser flops kept"
}
