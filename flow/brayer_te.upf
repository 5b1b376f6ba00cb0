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

# clamps to 0 on VDD in the parent, written in the RTL (one AND2x2_ASAP7_75t_R a bit), so no cells are
# inserted for these strategies. Each of the 16 copies of iso_enable closes a run of 61 or 62 bits of
# one link's outputs, and its strategy names exactly those outputs

# link 2
set_isolation iso_link2_0 -domain PD_SW -applies_to outputs \
  -elements {u_link2/bist_mismatch u_link2/truncated u_link2/credit_error u_link2/seq_error u_link2/rx_idle \
    u_link2/tx_idle u_link2/evt_data u_link2/evt_valid u_link2/wr_buffer_end u_link2/wr_cport \
    u_link2/wr_strb[14:0]} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[0]} -isolation_sense high -location parent

set_isolation iso_link2_1 -domain PD_SW -applies_to outputs \
  -elements {u_link2/wr_strb[31:15] u_link2/wr_data[43:0]} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[1]} -isolation_sense high -location parent

set_isolation iso_link2_2 -domain PD_SW -applies_to outputs \
  -elements {u_link2/wr_data[104:44]} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[2]} -isolation_sense high -location parent

set_isolation iso_link2_3 -domain PD_SW -applies_to outputs \
  -elements {u_link2/wr_data[165:105]} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[3]} -isolation_sense high -location parent

set_isolation iso_link2_4 -domain PD_SW -applies_to outputs \
  -elements {u_link2/wr_data[226:166]} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[4]} -isolation_sense high -location parent

set_isolation iso_link2_5 -domain PD_SW -applies_to outputs \
  -elements {u_link2/wr_data[255:227] u_link2/wr_addr[31:0]} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[5]} -isolation_sense high -location parent

set_isolation iso_link2_6 -domain PD_SW -applies_to outputs \
  -elements {u_link2/wr_addr[42:32] u_link2/wr_valid u_link2/rd_req_len u_link2/rd_req_addr \
    u_link2/rd_req_valid u_link2/rx_req_credit[0]} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[6]} -isolation_sense high -location parent

set_isolation iso_link2_7 -domain PD_SW -applies_to outputs \
  -elements {u_link2/rx_req_credit[15:1] u_link2/rx_req_words u_link2/rx_req_seq u_link2/rx_req_cport \
    u_link2/rx_req_valid u_link2/tx_req_words u_link2/tx_req_cport u_link2/tx_req_hold_credit \
    u_link2/tx_req_credit_only u_link2/tx_req_valid u_link2/queue_free} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[7]} -isolation_sense high -location parent

# link 3
set_isolation iso_link3_0 -domain PD_SW -applies_to outputs \
  -elements {u_link3/bist_mismatch u_link3/truncated u_link3/credit_error u_link3/seq_error u_link3/rx_idle \
    u_link3/tx_idle u_link3/evt_data u_link3/evt_valid u_link3/wr_buffer_end u_link3/wr_cport \
    u_link3/wr_strb[14:0]} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[8]} -isolation_sense high -location parent

set_isolation iso_link3_1 -domain PD_SW -applies_to outputs \
  -elements {u_link3/wr_strb[31:15] u_link3/wr_data[43:0]} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[9]} -isolation_sense high -location parent

set_isolation iso_link3_2 -domain PD_SW -applies_to outputs \
  -elements {u_link3/wr_data[104:44]} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[10]} -isolation_sense high -location parent

set_isolation iso_link3_3 -domain PD_SW -applies_to outputs \
  -elements {u_link3/wr_data[165:105]} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[11]} -isolation_sense high -location parent

set_isolation iso_link3_4 -domain PD_SW -applies_to outputs \
  -elements {u_link3/wr_data[226:166]} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[12]} -isolation_sense high -location parent

set_isolation iso_link3_5 -domain PD_SW -applies_to outputs \
  -elements {u_link3/wr_data[255:227] u_link3/wr_addr[31:0]} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[13]} -isolation_sense high -location parent

set_isolation iso_link3_6 -domain PD_SW -applies_to outputs \
  -elements {u_link3/wr_addr[42:32] u_link3/wr_valid u_link3/rd_req_len u_link3/rd_req_addr \
    u_link3/rd_req_valid u_link3/rx_req_credit[0]} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[14]} -isolation_sense high -location parent

set_isolation iso_link3_7 -domain PD_SW -applies_to outputs \
  -elements {u_link3/rx_req_credit[15:1] u_link3/rx_req_words u_link3/rx_req_seq u_link3/rx_req_cport \
    u_link3/rx_req_valid u_link3/tx_req_words u_link3/tx_req_cport u_link3/tx_req_hold_credit \
    u_link3/tx_req_credit_only u_link3/tx_req_valid u_link3/queue_free} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 -isolation_signal {iso_enable[15]} -isolation_sense high -location parent

# the link 2 and 3 ports face UniPro stacks 2 and 3, which share VDD_SW, so the outputs of PD_SW
# that drive them (tx_data out of the links, ready, valid, first and last out of the port gates)
# are not isolated
set_isolation no_iso_link2_ports -domain PD_SW -no_isolation -applies_to outputs \
  -elements {u_link2/tx_data u_link2_port_gate/data_out}

set_isolation no_iso_link3_ports -domain PD_SW -no_isolation -applies_to outputs \
  -elements {u_link3/tx_data u_link3_port_gate/data_out}

# scan chains 6 and 7 leave links 2 and 3 by their scan_out ports, which the RTL ties low until the flow
# stitches the chains. scan_clamp_enable is iso_enable[0] and not test_mode, so the chains shift out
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
