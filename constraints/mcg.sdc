# mcg constraints for the modes func, cmp_off and shift (ps, fF)

# Sign-off names the mode in SIGNOFF_MODE. The layout flow leaves it unset and
# gets func with scan_en free, so that scan_en paths are timed and repaired,
# but with scan_mode held low as in every functional mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mcg_mode $::env(SIGNOFF_MODE)
    set mcg_hold_modes 1
} else {
    set mcg_mode func
    set mcg_hold_modes 0
}
if {$mcg_mode ni {func cmp_off shift}} {
    error "mcg.sdc: unknown mode '$mcg_mode'"
}

# Clocks
if {$mcg_mode eq "shift"} {
    set core_period 10000
    set ring_period 10000
} else {
    set core_period 1000
    set ring_period 4000
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so both macros get 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Power control registers. cmp_iso_en and cmp_rst_n each feed exactly one
# flop in u_power, through buffers at most. The value is set on the flop's
# output pin, inverted for a QN pin.
proc mcg_hold_register_output {port value} {
    set net [get_nets $port]
    set inverted 0
    while {1} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            error "mcg.sdc: $port reaches [llength $loads] loads, not one register"
        }
        set cell [get_cells -of_objects $loads]
        set master [get_property $cell ref_name]
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
            break
        }
        if {![string match {BUF*} $master] && ![string match {INV*} $master]} {
            error "mcg.sdc: $port passes [get_full_name $cell] ($master) before its register"
        }
        if {[string match {INV*} $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [get_nets -of_objects $outputs]
    }
    if {![string match {u_power.*} [get_full_name $cell]]} {
        error "mcg.sdc: $port is captured by [get_full_name $cell], outside u_power"
    }
    if {[string match {*QN} [get_full_name $outputs]]} {
        set inverted [expr {!$inverted}]
    }
    set_case_analysis [expr {$value ^ $inverted}] $outputs
}

# Case analysis by mode
# scan_mode is low in every functional mode and in the layout flow too.
# Left free it would put the scan_ group's budget on the 2,432 read-data
# muxes, and repair would size them for a pin that never toggles in use.
if {$mcg_mode ne "shift"} {
    set_case_analysis 0 [get_ports scan_mode]
}

if {$mcg_hold_modes && $mcg_mode eq "func"} {
    # Functional operation runs with scan_en low
    set_case_analysis 0 [get_ports scan_en]
}

if {$mcg_hold_modes && $mcg_mode eq "cmp_off"} {
    # Functional operation runs with scan_en low
    set_case_analysis 0 [get_ports scan_en]

    # VDD_CMP is off: isolation register set, clamps closed
    mcg_hold_register_output cmp_iso_en 1

    # VDD_CMP is off: domain reset register asserted
    mcg_hold_register_output cmp_rst_n 0
}

if {$mcg_hold_modes && $mcg_mode eq "shift"} {
    # Shift needs the core clock running and its scan outputs unclamped
    set_case_analysis 0 [get_ports cmp_iso_en]
    set_case_analysis 1 [get_ports cmp_rst_n]

    # The bypass registers stand in for the macros. scan_en stays free, so
    # that its paths to the scan flops, the clock gates' test enables and
    # the scan output clamps are timed against its budget, with the shift
    # and capture paths of each flop.
    set_case_analysis 1 [get_ports scan_mode]
}

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

if {$mcg_mode eq "shift"} {
    array set budget {west 4000 wbus 4000 east 4000 ring 4000 control 4000 scan 4000}
} else {
    array set budget {west 400 wbus 550 east 450 ring 1600 control 500 scan 500}
}

set core_reference [at_mean_arrival clk_core]
set ring_reference [at_mean_arrival clk_ring]

proc mcg_input_budget {reference delay ports} {
    set_input_delay {*}$reference -max $delay [get_ports $ports]
    set_input_delay {*}$reference -min 0 [get_ports $ports]
}

proc mcg_output_budget {reference delay ports} {
    set_output_delay {*}$reference -max $delay [get_ports $ports]
    set_output_delay {*}$reference -min 0 [get_ports $ports]
}

# West: bytes in
mcg_input_budget $core_reference $budget(west) {in_valid in_data[*] in_last}
mcg_output_budget $core_reference $budget(west) in_ready

# West to east: write bus
mcg_input_budget $core_reference $budget(wbus) {wbus_in[*]}
mcg_output_budget $core_reference $budget(wbus) {wbus_out[*]}

# East: records out
mcg_input_budget $core_reference $budget(east) rec_ready
mcg_output_budget $core_reference $budget(east) {rec_valid rec_data[*]}

# North: register ring
mcg_input_budget $ring_reference $budget(ring) {ring_in_valid ring_in_flit[*] ring_rst_n}
mcg_output_budget $ring_reference $budget(ring) {ring_out_valid ring_out_flit[*]}

# North: isolation and domain reset
mcg_input_budget $core_reference $budget(control) {cmp_iso_en cmp_rst_n}

# North: scan. Chain 2 runs on clk_ring, the others on clk_core.
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
mcg_input_budget $core_reference $budget(scan) [concat scan_en scan_mode $core_scan_in]
mcg_output_budget $core_reference $budget(scan) $core_scan_out
mcg_input_budget $ring_reference $budget(scan) {scan_in[2]}
mcg_output_budget $ring_reference $budget(scan) {scan_out[2]}

if {!$mcg_hold_modes} {
    # scan_en opens the scan output clamps for shift alone, and the shift
    # mode times that path in its 10 ns cycle. The flow's 1000 ps cycle
    # would hold this pin-to-pin path to a limit that no mode has.
    set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# Crossings between clk_core and clk_ring
set core_registers [all_registers -clock clk_core]
set ring_registers [all_registers -clock clk_ring]

if {[llength $core_registers] && [llength $ring_registers]} {
    # Handshakes and synchronizers carry the crossings. Each path is held to
    # one clk_core period, so a request or its data never takes a cycle more
    # than the synchronizer allows; hold has no meaning between the clocks.
    set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $ring_registers
    set_false_path -hold -from $core_registers -to $ring_registers

    # The same bound from the ring node back to the core side
    set_max_delay 1000 -ignore_clock_latency -from $ring_registers -to $core_registers
    set_false_path -hold -from $ring_registers -to $core_registers
}
