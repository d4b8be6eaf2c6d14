# Power grid of qtm_pipe and qtm_slice

source $::env(FLOW_DIR)/setup_layout.tcl

load_stage 2_1_floorplan
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M8 and M9 carry no resistance in the platform, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

if {$level eq "qtm_pipe"} {
  # Cell rails and straps, pins on M6
  define_pdn_grid -name core -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Memories
  # M5 straps cross the M4 supply rails of every macro and meet the M6 straps
  # above it. Their pitch is half the core's, so each register file, 8.4 um
  # wide, gets at least one strap of each net.
  define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeram7_128x64} \
    -halo {0.54 0.54 0.54 0.54}
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
} else {
  # Partition outlines
  # M6 is closed over each partition before pdngen, which keeps its straps off
  # block obstructions, so the top's only M6 inside an outline is the enclosure
  # of its vias on the partition's own pins. The obstruction also keeps the
  # router off M6 there. The partition's abstract leaves M6 out, since with M6
  # blocked in it the global router closed M7 over the partitions too, and the
  # events for pipes 1 and 3 had no route.
  set tech [[ord::get_db] getTech]
  set m6 [$tech findLayer M6]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qtm_pipe"} {
      lappend partitions $inst
    }
  }
  foreach inst $partitions {
    foreach box [[$inst getMaster] getObstructions] {
      if {[$box getTechLayer] eq $m6} {
        puts "Warning: the qtm_pipe abstract blocks M6, so the global router sees no M7 over the partitions"
        break
      }
    }
    set outline [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
  }

  # Partition supply pins
  # Each pin row holds a VSS and a VDD pin on M6, one over the other, at a
  # 5.4 um pitch. The lowest pin of each net gives the first row.
  set master [[lindex $partitions 0] getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set lowest {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m6 && ($lowest eq "" || [$box yMin] < [lindex $lowest 0])} {
          set lowest [list [$box yMin] [$box yMax]]
        }
      }
    }
    set first_pin([$mterm getSigType]) $lowest
  }
  set lower_net GROUND
  if {[lindex $first_pin(POWER) 0] < [lindex $first_pin(GROUND) 0]} {
    set lower_net POWER
  }
  set row_bottom [microns [tcl::mathfunc::min [lindex $first_pin(POWER) 0] [lindex $first_pin(GROUND) 0]]]
  set row_top [microns [tcl::mathfunc::max [lindex $first_pin(POWER) 1] [lindex $first_pin(GROUND) 1]]]

  # Cell rails and column straps, pins on M9
  define_pdn_grid -name core -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

  # Mesh over the die
  # M9 has the partitions' pitch, and a VSS and VDD pair straddles the centre
  # of the west column's partitions, 1.35 um each side. The east column's pair
  # then falls within 1 um of its centre.
  set centres {}
  foreach inst $partitions {
    set outline [$inst getBBox]
    lappend centres [microns [expr {([$outline xMin] + [$outline xMax]) / 2}]]
  }
  set core_x [microns [[$block getCoreArea] xMin]]
  set m9_offset [expr {fmod([tcl::mathfunc::min {*}$centres] - (1.7 + 1.0) / 2 - $core_x, 5.4)}]
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset $m9_offset -starts_with GROUND
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Vias from pdngen's default arrays break the spacing rules above M6
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Memories
  define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeram7_128x64} \
    -halo {0.54 0.54 0.54 0.54}
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}

  # Partitions
  # Sign-off's solver feeds each partition at the centre of every M6 pin, so
  # a VSS and VDD pair of M7 straps, 72 nm apart, straddles the centre. Each
  # pin row gets an M8 strap of each net, 1.0 um apart around the row, so the
  # vias from the pins to M8 stack within 0.31 um. Offsets count from the
  # instance's origin and give the strap's centre, so one set serves both
  # partition rows.
  set width [microns [$master getWidth]]
  set m7_offset [expr {fmod($width / 2 - (0.544 + 0.072) / 2, 10.8)}]
  set m8_offset [expr {fmod(($row_bottom + $row_top) / 2 - (1.0 + 1.7) / 2 + 5.4, 5.4)}]
  define_pdn_grid -name partitions -macro -cells qtm_pipe
  add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -offset $m7_offset -starts_with GROUND
  add_pdn_stripe -grid partitions -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset $m8_offset -starts_with $lower_net
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid partitions -layers {M7 M8}
  add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch 0.114
}

# Event pin columns
# A partition's event pins are M5 stubs on its north edge, 0.192 um apart.
# The core grid's M5 straps over the event strip fell among them, flush with
# pipe 2's evt_queue[5] (trial10: a short to VDD and two M5 bend markers),
# so the straps are kept off each pin group by an M5 obstruction that lives
# only while the grid is drawn. The strip's rails still meet straps 5.4 um
# either side.
set pin_keepouts {}
if {$level eq "qtm_slice"} {
  set m5 [$tech findLayer M5]
  set core_top [[$block getCoreArea] yMax]
  foreach inst $partitions {
    set outline [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m5 && [$box yMax] == [[$inst getMaster] getHeight]} {
            lappend pin_x [$box xMin] [$box xMax]
          }
        }
      }
    }
    if {[llength $pin_x]} {
      set x0 [expr {[$outline xMin] + [tcl::mathfunc::min {*}$pin_x] - [dbu 0.5]}]
      set x1 [expr {[$outline xMin] + [tcl::mathfunc::max {*}$pin_x] + [dbu 0.5]}]
      lappend pin_keepouts [odb::dbObstruction_create $block $m5 $x0 [$outline yMax] $x1 $core_top]
    }
  }
}

pdngen

foreach obstruction $pin_keepouts {
  odb::dbObstruction_destroy $obstruction
}

if {$level eq "qtm_slice"} {
  # Top M6 at the partitions
  # No strap of the top may lie on M6 inside an outline or within the 0.072 um
  # wide-metal spacing of it.
  set margin [dbu 0.072]
  set stray 0
  foreach inst $partitions {
    set outline [$inst getBBox]
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $m6} {
            continue
          }
          if {[$box xMax] > [$outline xMin] - $margin && [$box xMin] < [$outline xMax] + $margin
              && [$box yMax] > [$outline yMin] - $margin && [$box yMin] < [$outline yMax] + $margin} {
            if {$stray < 5} {
              puts [format "Error: top %s strap on M6 at (%.3f, %.3f) to (%.3f, %.3f) reaches into %s" $net_name \
                [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$inst getName]]
            }
            incr stray
          }
        }
      }
    }
  }
  if {$stray} {
    puts "Error: $stray top M6 straps reach into the partitions"
    exit 1
  }

  # Keep-out band
  # The top's wires and via pads keep 0.1 um off each outline on M2 to M6,
  # which covers the spacing to the partition's obstructions (0.018 um on M2
  # and M3, 0.072 um above), except on the pin layer of an edge, M4 on the
  # west and M5 on the north.
  #
  # M7 is closed along the west and east edges, from the band to 1.2 um
  # inside the outline, two global routing cells. In trial10 and trial11 the
  # router took column channel nets up to M7 in the band or just inside the
  # west outline of pipes 2 and 3 and brought them down through VIA67 onto
  # closed M6 there (18 and 6 shorts). We take this to come from the routing
  # cell that straddles the edge and keeps some M6 capacity. The crossings
  # over the partitions run north and south, away from these edges.
  set band [dbu 0.1]
  set m7 [$tech findLayer M7]
  set m7_inset [dbu 1.2]
  foreach inst $partitions {
    set outline [$inst getBBox]
    set x0 [$outline xMin]
    set y0 [$outline yMin]
    set x1 [$outline xMax]
    set y1 [$outline yMax]
    odb::dbObstruction_create $block $m7 [expr {$x0 - $band}] [expr {$y0 - $band}] [expr {$x0 + $m7_inset}] [expr {$y1 + $band}]
    odb::dbObstruction_create $block $m7 [expr {$x1 - $m7_inset}] [expr {$y0 - $band}] [expr {$x1 + $band}] [expr {$y1 + $band}]
    foreach layer {M2 M3 M4 M5 M6} {
      set tech_layer [$tech findLayer $layer]
      if {$layer ne "M4"} {
        odb::dbObstruction_create $block $tech_layer [expr {$x0 - $band}] [expr {$y0 - $band}] $x0 [expr {$y1 + $band}]
      }
      if {$layer ne "M5"} {
        odb::dbObstruction_create $block $tech_layer $x0 $y1 $x1 [expr {$y1 + $band}]
      }
      odb::dbObstruction_create $block $tech_layer $x1 [expr {$y0 - $band}] [expr {$x1 + $band}] [expr {$y1 + $band}]
      odb::dbObstruction_create $block $tech_layer $x0 [expr {$y0 - $band}] $x1 $y0
    }
  }
}

# Every supply pin on the grid
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Error: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  exit 1
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
