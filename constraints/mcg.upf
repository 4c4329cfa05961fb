# Power intent of mcg: the matcher on switched VDD_CMP, the rest always on
upf_version 2.0

# Domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_CMP -elements {u_core}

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

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_CMP -primary_power_net VDD_CMP -primary_ground_net VSS

# Power states; the switch array outside the block drives VDD_CMP
add_power_state VDD -state ON {-supply_expr {power == `{FULL_ON, 0.7}}}
add_power_state VDD_CMP -state ON {-supply_expr {power == `{FULL_ON, 0.7}}}
add_power_state VDD_CMP -state OFF {-supply_expr {power == `{OFF}}}

# The clamps are AND gates in the RTL (module mcg_clamp, in PD_TOP), enabled
# by the isolation and reset registers, so no isolation cells are inserted.
set_isolation iso_cmp_outputs -domain PD_CMP -applies_to outputs -clamp_value 0 -isolation_supply_set PD_TOP.primary -location parent
