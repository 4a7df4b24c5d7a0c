upf_version 2.1

# DOMAINS

create_power_domain PD_AON -include_scope
create_power_domain PD_SW -elements {u_core}

# SUPPLIES

create_supply_port VDD_AON
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# POWER STATES

add_port_state VDD_AON -state {ON 1.2}
add_port_state VDD_SW -state {ON 1.2} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst epidote_rip_states -supplies {VDD_AON VDD_SW VSS}
add_pst_state run -pst epidote_rip_states -state {ON ON GND}
add_pst_state standby -pst epidote_rip_states -state {ON OFF GND}

# ISOLATION
# The clamps stand in the RTL, one AND gate of the kit per bit in u_aon. This strategy and its cell
# describe them.

set_isolation core_outputs -domain PD_SW -applies_to outputs \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -clamp_value 0 -isolation_signal u_aon/iso_n -isolation_sense low -location fanout
use_interface_cell core_outputs_cells -strategy core_outputs -domain PD_SW -lib_cells {sg13g2_and2_1}
