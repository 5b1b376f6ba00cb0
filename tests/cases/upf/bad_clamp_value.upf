create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_power_domain PD_TOP -include_scope
create_power_domain PD_SW -elements {u_link2 u_link3 u_link2_port_gate u_link3_port_gate}

create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS -domain PD_SW -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

set_isolation iso_strip_outputs -domain PD_SW -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 1 -isolation_signal iso_enable -isolation_sense high -location parent

set_isolation iso_scan_outputs -domain PD_SW -elements {u_link2/scan_out u_link3/scan_out} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal scan_clamp_enable -isolation_sense high -location parent

add_port_state VDD -state {on 0.70}
add_port_state VDD_SW -state {on 0.70} -state {off off}
add_port_state VSS -state {ground 0}

create_pst brayer_te_states -supplies {VDD VDD_SW VSS}
add_pst_state all_links -pst brayer_te_states -state {on on ground}
add_pst_state strip_off -pst brayer_te_states -state {on off ground}
