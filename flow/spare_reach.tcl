# Longest net that a spare x1 output drives within the slew aim at SS

set platform $::env(PLATFORM_DIR)
set out_dir $::env(SPARE_REACH_DIR)
file mkdir $out_dir

# Slew aim: 10% under the 320 ps limit
set aim 288.0

# The driver's own input may already be at the aim, since the net in front
# of a spare is often another spare's.
set input_slew 288.0
if {[info exists ::env(SPARE_REACH_INPUT_SLEW)]} {
    set input_slew $::env(SPARE_REACH_INPUT_SLEW)
}

# Spare outputs to check, with their inputs; the flop switches on its clock
set drivers {
    INVx1   Y  {A}
    NAND2x1 Y  {A B}
    NOR2x1  Y  {A B}
    XOR2x1  Y  {A B}
    AOI22x1 Y  {A1 A2 B1 B2}
    OAI22x1 Y  {A1 A2 B1 B2}
    AO22x1  Y  {A1 A2 B1 B2}
    BUFx2   Y  {A}
    SDFHx1  QN {CLK D SE SI}
}

# Load: the largest x1 input in a group
set load_cell XOR2x1
set load_pin B
set suffix _ASAP7_75t_R

# Kit's SS libraries
source $platform/liberty_suppressions.tcl
foreach lib $::env(SPARE_REACH_LIBS) {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Netlist: each driver into one load on a net of its own
set verilog [open $out_dir/reach.v w]
set ports {}
set body {}
foreach {cell output inputs} $drivers {
    set pins {}
    foreach pin $inputs {
        lappend ports in_${cell}_$pin
        lappend pins ".$pin\(in_${cell}_$pin\)"
    }
    lappend pins ".$output\(wire_$cell\)"
    lappend ports load_${cell}_A out_$cell
    append body "  wire wire_$cell;\n"
    append body "  ${cell}$suffix driver_$cell ([join $pins {, }]);\n"
    append body "  ${load_cell}$suffix load_$cell (.$load_pin\(wire_$cell\), .A(load_${cell}_A), .Y(out_$cell));\n"
}
set inputs_list [lsearch -all -inline -not -glob $ports out_*]
set outputs_list [lsearch -all -inline -glob $ports out_*]
puts $verilog "module reach ([join $ports {, }]);"
puts $verilog "  input [join $inputs_list {, }];"
puts $verilog "  output [join $outputs_list {, }];"
puts -nonewline $verilog $body
puts $verilog "endmodule"
close $verilog
read_verilog $out_dir/reach.v
link_design reach

# Flow's wire values
source $::env(MCG_FLOW)/layer_rc.tcl
set corner [sta::cmd_scene]
set wires [list signal [est::wire_signal_resistance $corner] [est::wire_signal_capacitance $corner]]
foreach layer_name {M2 M3 M4} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend wires $layer_name [est::layer_resistance $layer $corner] [est::layer_capacitance $layer $corner]
}

set_input_transition $input_slew [all_inputs]
set_load 0.5 [all_outputs]

# Each net as a ladder of 1 um sections in SPEF (ohm and fF)
proc write_ladder {file nets length ohm_per_um ff_per_um} {
    set spef [open $file w]
    puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"reach\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $spef "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
    puts $spef "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    set sections [expr {max(1, int(ceil($length)))}]
    set r [expr {$ohm_per_um * $length / $sections}]
    set c [expr {$ff_per_um * $length / $sections}]
    foreach {net driver load} $nets {
        puts $spef "*D_NET $net [format %.6f [expr {$c * $sections}]]"
        puts $spef "*CONN\n*I $driver O\n*I $load I"
        puts $spef "*CAP"
        for {set k 1} {$k <= $sections} {incr k} {
            puts $spef "$k $net:$k [format %.6f $c]"
        }
        puts $spef "*RES"
        puts $spef "1 $driver $net:1 0"
        for {set k 1} {$k < $sections} {incr k} {
            puts $spef "[expr {$k + 1}] $net:$k $net:[expr {$k + 1}] [format %.6f $r]"
        }
        puts $spef "[expr {$sections + 1}] $net:$sections $load [format %.6f $r]"
        puts $spef "*END\n"
    }
    close $spef
}

proc worst_slew {pin_name} {
    set pin [get_pins $pin_name]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Lengths in steps of 1 um until every driver is past the aim
set nets {}
foreach {cell output inputs} $drivers {
    lappend nets wire_$cell driver_$cell:$output load_$cell:$load_pin
}
set report [open $out_dir/spare_reach.txt w]
puts $report "# spare x1 outputs into one ${load_cell} input at SS, input slew $input_slew ps, aim $aim ps"
puts $report "# wire   driver    longest_um  slew_ps  driver_pin_ps  next_um  next_slew_ps"
foreach {wire ohm_per_m farad_per_m} $wires {
    set ohm_per_um [expr {$ohm_per_m * 1e-6}]
    set ff_per_um [expr {$farad_per_m * 1e9}]
    puts $report "# $wire: [format %.1f $ohm_per_um] ohm and [format %.3f $ff_per_um] fF per um"
    set longest [dict create]
    set open_cells [lmap {cell output inputs} $drivers {set cell}]
    set length 0
    set previous [dict create]
    while {[llength $open_cells] > 0} {
        incr length
        if {$length > 1000} {
            utl::error FLW 970 "spare_reach.tcl: $open_cells still under $aim ps at 1000 um on $wire"
        }
        write_ladder $out_dir/reach.spef $nets $length $ohm_per_um $ff_per_um
        read_spef $out_dir/reach.spef
        foreach {cell output inputs} $drivers {
            if {$cell ni $open_cells} {
                continue
            }
            set at_load [worst_slew load_$cell/$load_pin]
            set at_driver [worst_slew driver_$cell/$output]
            if {max($at_load, $at_driver) > $aim} {
                if {![dict exists $previous $cell]} {
                    utl::error FLW 971 "spare_reach.tcl: $cell is over $aim ps at 1 um on $wire"
                }
                lassign [dict get $previous $cell] last_length last_load last_driver
                puts $report [format "%-8s %-9s %10d %8.1f %14.1f %8d %13.1f" $wire $cell $last_length \
                    $last_load $last_driver $length $at_load]
                set open_cells [lsearch -all -inline -not -exact $open_cells $cell]
            } else {
                dict set previous $cell [list $length $at_load $at_driver]
            }
        }
    }
}
close $report
