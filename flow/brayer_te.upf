# power intent of brayer_te (IEEE 1801-2009)

# supply ports; the package regulator switches VDD_SW, so there is no power switch here
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

# domains; links 2 and 3 with their window macros, and the gates on their ready and valid ports
create_power_domain PD_TOP -include_scope
create_power_domain PD_SW -elements {u_link2 u_link3 u_link2_port_gate u_link3_port_gate}

# supply nets, one ground shared by both domains
create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS -domain PD_SW -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# isolation of every other PD_SW output that enters PD_TOP, clamped to 0 and enabled high by iso_enable.
# The clamps are already in the RTL (u_link2_clamp and u_link3_clamp, one AND2x2_ASAP7_75t_R a bit,
# on VDD in the parent), so this strategy describes them and no tool inserts cells for it.
# The link 2 and 3 ports go to UniPro stacks on VDD_SW and need no isolation.
set_isolation iso_strip_outputs -domain PD_SW -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal iso_enable -isolation_sense high -location parent

# scan chains 6 and 7 leave links 2 and 3 by their scan_out ports, which the RTL ties low until the flow
# stitches the chains. scan_clamp_enable is iso_enable[0] and not test_mode, so the chains shift out.
set_isolation iso_scan_outputs -domain PD_SW -elements {u_link2/scan_out u_link3/scan_out} -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal scan_clamp_enable -isolation_sense high -location parent

# supply states: VDD_SW may be off while VDD is on
add_port_state VDD -state {on 0.70}
add_port_state VDD_SW -state {on 0.70} -state {off off}
add_port_state VSS -state {ground 0}

create_pst brayer_te_states -supplies {VDD VDD_SW VSS}
add_pst_state all_links -pst brayer_te_states -state {on on ground}
add_pst_state strip_off -pst brayer_te_states -state {on off ground}
