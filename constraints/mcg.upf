# Power intent of mcg as built
upf_version 2.1

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_CMP
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_CMP
create_supply_net VSS

connect_supply_net VDD -ports {VDD}
connect_supply_net VDD_CMP -ports {VDD_CMP}
connect_supply_net VSS -ports {VSS}

# Supply sets, one ground
create_supply_set SS_VDD -function {power VDD} -function {ground VSS}
create_supply_set SS_VDD_CMP -function {power VDD_CMP} -function {ground VSS}

# Domains
create_power_domain PD_TOP -include_scope -supply {primary SS_VDD}
create_power_domain PD_CMP -elements {u_core} -supply {primary SS_VDD_CMP}

# The chip's switch array above the block drives VDD_CMP, so the block holds
# no power switch and VDD_CMP is a plain supply port here.

# Supply states
add_power_state SS_VDD \
    -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
    -state {OFF -supply_expr {power == `{OFF}}}
add_power_state SS_VDD_CMP \
    -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
    -state {OFF -supply_expr {power == `{OFF}}}

# Domain states
add_power_state PD_CMP \
    -state {RUN -logic_expr {SS_VDD_CMP == ON} -simstate NORMAL} \
    -state {OFF -logic_expr {SS_VDD_CMP == OFF} -simstate CORRUPT}

# Legal combinations. VDD is never off while VDD_CMP is on, because the
# clamps, the isolation register and the core's root clock gate are on VDD.
add_power_state PD_TOP \
    -state {FUNC -logic_expr {SS_VDD == ON && SS_VDD_CMP == ON} -simstate NORMAL} \
    -state {CMP_OFF -logic_expr {SS_VDD == ON && SS_VDD_CMP == OFF} -simstate NORMAL} \
    -state {ALL_OFF -logic_expr {SS_VDD == OFF && SS_VDD_CMP == OFF} -simstate CORRUPT} \
    -state {CMP_ONLY -logic_expr {SS_VDD == OFF && SS_VDD_CMP == ON} -illegal}

# Every output is driven from VDD, through a clamp where it leaves u_core
set_port_attributes -ports {in_ready wbus_out rec_valid rec_data ring_out_valid ring_out_flit scan_out} \
    -driver_supply SS_VDD

# Isolation
# The clamps are already in the RTL: mcg_clamp, one AND2 cell a bit, on VDD
# in PD_TOP. Each strategy maps its port group onto those cells with
# -instance, which UPF 2.1 provides for isolation that the design already
# holds, so no tool inserts a cell of its own. -no_isolation would instead
# tell the checkers that these crossings need none.
#
# The clamps pass data while u_power's clamp_open is high. clamp_open is low,
# which holds each output at 0, while the isolation register
# (u_power/iso_register) holds 1 or the reset register holds the core in
# reset.
foreach {group port width} {
    in_ready      in_ready      1
    rec_valid     rec_valid     1
    rec_data      rec_data      64
    config_ack    config_ack    1
    config_needed config_needed 1
    counters      counters      224
    mbist         mbist_status  21
} {
    set cells {}
    for {set i 0} {$i < $width} {incr i} {
        lappend cells [list "u_clamp_$group/bit_gate\[$i\]/u_cell" "u_core/$port\[$i\]"]
    }
    set_isolation iso_$group -domain PD_CMP \
        -elements [list u_core/$port] -applies_to outputs \
        -location parent -isolation_supply SS_VDD \
        -isolation_signal u_power/clamp_open -isolation_sense low \
        -clamp_value 0 \
        -instance $cells
}

# Chains 3 to 15 leave the core only once the layout stitches them, from each
# chain's last flop to its clamp, so u_core has no port for them. Their
# strategy covers the outputs of PD_CMP that the groups above leave out and
# names each clamp's data pin as its crossing. scan_clamp_open is clamp_open
# or scan_en, so that shifted values in the two registers can't close it.
set cells {}
for {set i 0} {$i < 13} {incr i} {
    lappend cells [list "u_clamp_scan_out/bit_gate\[$i\]/u_cell" "u_clamp_scan_out/data_in\[$i\]"]
}
set_isolation iso_scan_out -domain PD_CMP -applies_to outputs \
    -location parent -isolation_supply SS_VDD \
    -isolation_signal u_power/scan_clamp_open -isolation_sense low \
    -clamp_value 0 \
    -instance $cells
