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
  # Cell rails and column straps, pins on M9
  define_pdn_grid -name core -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

  # Mesh over the die
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Vias from pdngen's default arrays break the spacing rules above M6
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Memories
  define_pdn_grid -name memories -macro -cells {fakeregfile_128x64 fakeram7_128x64} \
    -halo {0.54 0.54 0.54 0.54}
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}

  # Partitions
  # M7 straps over each partition land on its M6 pins and carry the M8 mesh.
  define_pdn_grid -name partitions -macro -cells qtm_pipe
  add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid partitions -layers {M7 M8}
}

pdngen

# Signal routing over the partitions
# The top closes M6 over each partition by a routing obstruction, and the
# partition's abstract leaves M6 out. An obstruction on M6 in the abstract
# makes the global router close M7 over the partition too, because M7 is
# the top's last layer, and the events for pipes 1 and 3 then had no route.
# The grid's M6 to M7 vias are in place by now.
if {$level eq "qtm_slice"} {
  set tech [[ord::get_db] getTech]
  set m6 [$tech findLayer M6]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "qtm_pipe"} {
      continue
    }
    foreach box [[$inst getMaster] getObstructions] {
      if {[$box getTechLayer] eq $m6} {
        puts "Warning: the qtm_pipe abstract blocks M6, so the global router sees no M7 over the partitions"
        break
      }
    }
    set outline [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]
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
