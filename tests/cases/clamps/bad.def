VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brayer_te ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
REGIONS 2 ;
    - strip ( 40000 2160 ) ( 57840 27840 ) + TYPE FENCE ;
    - clamp ( 37840 2160 ) ( 40000 27840 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 14 ;
    - u_link2.u_tx.valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 5400 ) N ;
    - u_link2.u_drain.beat_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 8100 ) N ;
    - u_link2.u_rx.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 10800 ) N ;
    - u_link3.u_tx.valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 5400 ) N ;
    - u_link3.u_rx.enable_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 8100 ) N ;
    - u_link2.u_tx.last_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 13500 ) N ;
    - u_link2_port_gate.g_bit\[0\].u_and AND2x2_ASAP7_75t_R + PLACED ( 47000 5400 ) N ;
    - u_link2_clamp.g_bit\[0\].u_and AND2x2_ASAP7_75t_R + PLACED ( 38000 5400 ) N ;
    - u_link2_clamp.g_bit\[1\].u_and AND2x2_ASAP7_75t_R + PLACED ( 30000 8100 ) N ;
    - u_link3_clamp.g_bit\[0\].u_and AND2x2_ASAP7_75t_R + PLACED ( 38000 10800 ) N ;
    - u_link2_clamp.g_bit\[2\].u_and AND2x2_ASAP7_75t_R + PLACED ( 38000 13500 ) N ;
    - u_power_ctrl.iso_hold_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 5400 ) N ;
    - u_power_ctrl._301_ INVx1_ASAP7_75t_R + PLACED ( 12000 5400 ) N ;
    - u_ctx_engine.request_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 5400 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - link2_tx_valid + NET link2_tx_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 3 ;
    - VDD ( u_link2_clamp.g_bit\[0\].u_and VDD ) ( u_link2_clamp.g_bit\[1\].u_and VDD ) ( u_link3_clamp.g_bit\[0\].u_and VDD )
      ( u_link2_clamp.g_bit\[2\].u_and VDD ) ( u_power_ctrl.iso_hold_reg VDD ) ( u_power_ctrl._301_ VDD ) ( u_ctx_engine.request_reg VDD ) + USE POWER ;
    - VDD_SW ( u_link2.u_tx.valid_reg VDD ) ( u_link2.u_drain.beat_reg VDD ) ( u_link2.u_rx.state_reg VDD )
      ( u_link3.u_tx.valid_reg VDD ) ( u_link3.u_rx.enable_reg VDD ) ( u_link2.u_tx.last_reg VDD ) ( u_link2_port_gate.g_bit\[0\].u_and VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 11 ;
    - clk ( PIN clk ) ( u_link2.u_tx.valid_reg CLK ) ( u_link2.u_drain.beat_reg CLK ) ( u_link2.u_rx.state_reg CLK )
      ( u_link3.u_tx.valid_reg CLK ) ( u_link3.u_rx.enable_reg CLK ) ( u_link2.u_tx.last_reg CLK ) ( u_power_ctrl.iso_hold_reg CLK ) ( u_ctx_engine.request_reg CLK ) + USE SIGNAL ;
    - link2_request ( u_link2.u_tx.valid_reg QN ) ( u_link2_clamp.g_bit\[0\].u_and A ) ( u_ctx_engine.request_reg D )
      ( u_link2_port_gate.g_bit\[0\].u_and A ) + USE SIGNAL ;
    - link2_beat ( u_link2.u_drain.beat_reg QN ) ( u_link2_clamp.g_bit\[1\].u_and A ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_link2.u_rx.state_reg QN ) + USE SIGNAL ;
    - link2_tx_valid ( PIN link2_tx_valid ) ( u_link2_port_gate.g_bit\[0\].u_and Y ) + USE SIGNAL ;
    - link3_request ( u_link3.u_tx.valid_reg QN ) ( u_link3_clamp.g_bit\[0\].u_and A ) + USE SIGNAL ;
    - link3_enable ( u_link3.u_rx.enable_reg QN ) ( u_link3_clamp.g_bit\[0\].u_and B ) + USE SIGNAL ;
    - link2_last ( u_link2.u_tx.last_reg QN ) ( u_link2_clamp.g_bit\[2\].u_and B ) + USE SIGNAL ;
    - iso_enable ( u_power_ctrl.iso_hold_reg QN ) ( u_power_ctrl._301_ A ) + USE SIGNAL ;
    - iso_pass ( u_power_ctrl._301_ Y ) ( u_link2_clamp.g_bit\[0\].u_and B ) ( u_link2_clamp.g_bit\[1\].u_and B )
      ( u_link2_clamp.g_bit\[2\].u_and A ) ( u_link2_port_gate.g_bit\[0\].u_and B ) + USE SIGNAL ;
    - clamped_request ( u_link2_clamp.g_bit\[0\].u_and Y ) + USE SIGNAL ;
END NETS
END DESIGN
