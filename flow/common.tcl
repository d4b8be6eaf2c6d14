# Platform, libraries and constraints for the OpenROAD stages

set level $env(LEVEL)
set build_dir $env(BUILD_DIR)
set flow_dir $env(FLOW_DIR)
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Timing groups on output pins of a few kit cells
suppress_message STA 1212

# Cell libraries
# LVT is read first, so it sets the units (ps, fF) and gives flops and clock buffers.
# SLVT serves timing repair. RVT is read only for the ICG that the clock gate wrapper
# instantiates and is never chosen by the tools.
set cell_flavours {L LVT SL SLVT R RVT}
set liberty_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc cell_liberty {corner flavour} {
    set files {}
    dict for {group date} $::liberty_dates {
        set name $::lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib
        if {[file exists $name.gz]} {
            lappend files $name.gz
        } else {
            lappend files $name
        }
    }
    return $files
}

# Macros of the run-time list, and the hardened partition at the top
proc macro_views {} {
    set views {}
    set list [open $::build_dir/macros/macros.txt]
    foreach line [split [read $list] \n] {
        if {[llength $line] == 3} {
            lappend views $line
        }
    }
    close $list
    return $views
}

set partition_dir [file dirname $build_dir]/qtm_pipe
set partition_views $partition_dir/views

proc read_platform_lefs {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach {tag flavour} $::cell_flavours {
        read_lef $::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    foreach view [macro_views] {
        read_lef [lindex $view 1]
    }
    if {$::level eq "qtm_slice"} {
        read_lef $::partition_views/qtm_pipe.lef
    }
}

# Corners are the kit's: SS for setup, FF for hold
proc read_corner_libraries {corners} {
    set several [expr {[llength $corners] > 1}]
    if {$several} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files {}
        foreach {tag flavour} $::cell_flavours {
            lappend files {*}[cell_liberty $corner $flavour]
        }
        foreach view [macro_views] {
            lappend files [lindex $view 2]
        }
        if {$::level eq "qtm_slice"} {
            lappend files $::partition_views/qtm_pipe_$corner.lib
        }
        foreach file $files {
            if {$several} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

# Cells the tools never choose
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by script only.
proc set_cell_choice {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}
}

# Parasitic estimates
# Clock nets are estimated on M5, where the tree is routed, instead of the platform's
# average of 51 ohm/um.
proc set_layer_parasitics {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Constraints of the level
# Placement times the functional mode as sign-off does, with scan_en and test_mode held
# at 0. Left free, the unbuffered scan enable of 4,000 flops set the top's worst path.
# Shift mode is repaired once the chains are stitched.
proc read_constraints {{mode func}} {
    set ::leave_test_pins_free 0
    read_sdc $::flow_dir/constraints/$::level.$mode.sdc
}

# Withdrawn memory
proc refuse_withdrawn_macros {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
            error "[$inst getName] is a fakeram_256x64, which the qualified memory release withdraws"
        }
    }
}

# Stage start and end
proc load_netlist {{corners SS}} {
    read_platform_lefs
    read_corner_libraries $corners
    read_verilog $::build_dir/1_synth.v
    link_design $::level
    refuse_withdrawn_macros
    set_cell_choice
    read_constraints
    set_layer_parasitics
}

proc load_stage {name {corners SS}} {
    read_corner_libraries $corners
    read_db $::build_dir/$name.odb
    refuse_withdrawn_macros
    set_cell_choice
    read_constraints
    set_layer_parasitics
}

# Cells added since the grid was built get their supplies from its rules.
proc save_stage {name} {
    refuse_withdrawn_macros
    if {[llength [[ord::get_db_block] getGlobalConnects]]} {
        global_connect
    }
    write_db $::build_dir/$name.odb
}

source $flow_dir/scan_swap.tcl
source $flow_dir/scan_stitch.tcl

# Flow checks on a stage's product
# Counts unconstrained endpoints and other setup faults, illegal placement, misplaced
# macros and unconnected supply pins, and fails when any is found.
proc check_stage {name} {
    if {$name eq "1_synth"} {
        load_netlist
    } else {
        load_stage $name
    }
    set block [ord::get_db_block]
    set faults 0

    # constraints
    if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks]} {
        puts "check_stage: check_setup found faults"
        incr faults
    }

    if {$name ne "1_synth"} {
        # placement
        if {[catch {check_placement -verbose} message]} {
            puts "check_stage: check_placement: $message"
            incr faults
        }

        # macros
        set core [$block getCoreArea]
        set grid [[[ord::get_db] getTech] getManufacturingGrid]
        set macros {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set macro [$inst getName]
            if {![$inst isFixed]} {
                puts "check_stage: macro $macro is not fixed"
                incr faults
            }
            if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
                puts "check_stage: macro $macro lies outside the core"
                incr faults
            }
            if {[$box xMin] % $grid || [$box yMin] % $grid} {
                puts "check_stage: macro $macro is off the manufacturing grid"
                incr faults
            }
            foreach other $macros {
                set other_box [$other getBBox]
                if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                    puts "check_stage: macros $macro and [$other getName] overlap"
                    incr faults
                }
            }
            lappend macros $inst
        }

        # supply pins
        set open {}
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        if {[llength $open]} {
            puts "check_stage: [llength $open] supply pins are not connected, such as [lrange $open 0 4]"
            incr faults
        }
    }

    puts "check_stage: $name of $::level, $faults faults"
    if {$faults} {
        exit 1
    }
}
