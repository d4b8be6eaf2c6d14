# Repeater spacing on the top's routing layers at SS
# sta -no_init -exit scripts/repeater_study.tcl, with FLOW_HOME and STUDY_DIR (a scratch
# folder) set. A repeated line is taken as one stage: a buffer driving a wire of the
# given length into the next buffer of the same size, with the input slew that the
# stage itself gives (three passes). The wire is a ladder of 20 sections with the
# layer's resistance and capacitance from the platform's setRC.tcl.

set platform $::env(FLOW_HOME)/platforms/asap7
set study_dir $::env(STUDY_DIR)

# Layers: kohm and fF per um, as in setRC.tcl, and the flow's placement estimate
set layers {
  M2 {0.0462311 0.184542}
  M4 {0.0203083 0.189434}
  M6 {0.0118619 0.176146}
  estimate {0.0323151 0.173323}
}
set buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set lengths {25 50 75 100 125 150 175 200 250 300 400}

read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*]

# One stage of each buffer on nets line0, line1 and line2
set netlist [open $study_dir/stages.v w]
puts $netlist "module stages (in0, in1, in2, out0, out1, out2);"
puts $netlist "  input in0, in1, in2;"
puts $netlist "  output out0, out1, out2;"
puts $netlist "  wire line0, line1, line2;"
foreach buffer $buffers index {0 1 2} {
  puts $netlist "  $buffer driver$index (.A(in$index), .Y(line$index));"
  puts $netlist "  $buffer receiver$index (.A(line$index), .Y(out$index));"
}
puts $netlist "endmodule"
close $netlist
read_verilog $study_dir/stages.v
link_design stages
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [all_inputs]

# Ladder of sections on each line, from the driver's Y to the receiver's A
proc write_ladder {path length resistance capacitance} {
  set sections 20
  set total [expr {$length * $capacitance}]
  set section_c [expr {$total / $sections}]
  set section_r [expr {$length * $resistance / $sections}]
  set file [open $path w]
  puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"stages\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
  puts $file "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  foreach index {0 1 2} {
    set net line$index
    puts $file "*D_NET $net $total\n*CONN\n*I driver$index:Y O\n*I receiver$index:A I\n*CAP"
    for {set node 0} {$node <= $sections} {incr node} {
      set share [expr {($node == 0 || $node == $sections) ? $section_c / 2 : $section_c}]
      puts $file "[expr {$node + 1}] $net:$node $share"
    }
    puts $file "*RES\n1 driver$index:Y $net:0 0.0001"
    for {set node 0} {$node < $sections} {incr node} {
      puts $file "[expr {$node + 2}] $net:$node $net:[expr {$node + 1}] $section_r"
    }
    puts $file "[expr {$sections + 2}] $net:$sections receiver$index:A 0.0001\n*END\n"
  }
  close $file
}

set report [open $study_dir/repeater_study.txt w]
puts $report [format "%-9s %-18s %5s %9s %10s %8s" layer buffer um stage_ps ps_per_mm slew_ps]
foreach {layer rc} $layers {
  lassign $rc resistance capacitance
  foreach length $lengths {
    write_ladder $study_dir/line.spef $length $resistance $capacitance
    read_spef $study_dir/line.spef
    # Timing is updated once before the first input slew is set, which otherwise crashed
    # the timer in this version
    get_property [get_pins receiver0/A] slew_max_rise
    foreach buffer $buffers index {0 1 2} {
      set slew 20.0
      for {set pass 0} {$pass < 3} {incr pass} {
        set_input_transition $slew [get_ports in$index]
        set end [expr {max([get_property [get_pins receiver$index/A] arrival_max_rise],
                           [get_property [get_pins receiver$index/A] arrival_max_fall])}]
        set start [get_property [get_pins driver$index/A] arrival_max_rise]
        set slew [expr {max([get_property [get_pins receiver$index/A] slew_max_rise],
                            [get_property [get_pins receiver$index/A] slew_max_fall])}]
      }
      set delay [expr {$end - $start}]
      puts $report [format "%-9s %-18s %5d %9.1f %10.1f %8.1f" $layer $buffer $length $delay \
        [expr {1000.0 * $delay / $length}] $slew]
    }
  }
}
close $report
