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
COMPONENTS 31 ;
    - u_link2.u_tx.valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 5400 ) N ;
    - wire1 BUFx2_ASAP7_75t_R + PLACED ( 47000 5400 ) N ;
    - u_link3.u_tx.valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 8100 ) N ;
    - u_link3_port_gate.g_bit\[0\].u_and AND2x2_ASAP7_75t_R + PLACED ( 52000 8100 ) N ;
    - u_link2_port_gate.g_bit\[0\].u_and AND2x2_ASAP7_75t_R + PLACED ( 48000 5400 ) N ;
    - u_link2_clamp.g_bit\[1\].u_and_7 TIELOx1_ASAP7_75t_R + PLACED ( 40500 10800 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 41000 13500 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 41000 16200 ) N ;
    - u_link2_clamp.g_bit\[0\].u_and AND2x2_ASAP7_75t_R + PLACED ( 38000 5400 ) N ;
    - u_link2_clamp.g_bit\[1\].u_and AND2x2_ASAP7_75t_R + PLACED ( 38000 10800 ) N ;
    - u_link3_clamp.g_bit\[0\].u_and AND2x2_ASAP7_75t_R + PLACED ( 38000 8100 ) N ;
    - u_power_ctrl.iso_hold_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 5400 ) N ;
    - u_power_ctrl._301_ AND2x2_ASAP7_75t_R + PLACED ( 12000 5400 ) N ;
    - u_power_ctrl._302_ INVx1_ASAP7_75t_R + PLACED ( 12000 8100 ) N ;
    - u_power_ctrl._303_ AND2x2_ASAP7_75t_R + PLACED ( 12000 10800 ) N ;
    - load_slew1 BUFx2_ASAP7_75t_R + PLACED ( 20000 5400 ) N ;
    - _80001_ INVx1_ASAP7_75t_R + PLACED ( 20000 10800 ) N ;
    - rebuffer2 INVx1_ASAP7_75t_R + PLACED ( 30000 10800 ) N ;
    - u_power_ctrl._304_ OR2x2_ASAP7_75t_R + PLACED ( 14000 5400 ) N ;
    - u_link2.u_drain.last_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 46000 18900 ) N ;
    - u_link3.u_drain.last_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 51000 21600 ) N ;
    - wire5 BUFx2_ASAP7_75t_R + PLACED ( 45000 21600 ) N ;
    - u_scan_clamp.g_bit\[0\].u_and AND2x2_ASAP7_75t_R + PLACED ( 38000 18900 ) N ;
    - u_scan_clamp.g_bit\[1\].u_and AND2x2_ASAP7_75t_R + PLACED ( 38000 21600 ) N ;
    - u_ctx_engine.request_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 5400 ) N ;
    - u_ctx_engine.credit_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 8100 ) N ;
    - u_ctx_engine.count_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 10800 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 30000 13500 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 11000 16200 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 37000 16200 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 57000 16200 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - link2_tx_valid + NET link2_tx_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - link3_tx_valid + NET link3_tx_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - VDD_SW + NET VDD_SW + SPECIAL + DIRECTION INPUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
END PINS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( u_link2_clamp.g_bit\[0\].u_and VDD ) ( u_link2_clamp.g_bit\[1\].u_and VDD ) ( u_link3_clamp.g_bit\[0\].u_and VDD )
      ( u_power_ctrl.iso_hold_reg VDD ) ( u_power_ctrl._301_ VDD ) ( u_power_ctrl._302_ VDD ) ( u_power_ctrl._303_ VDD )
      ( load_slew1 VDD ) ( _80001_ VDD ) ( rebuffer2 VDD ) ( u_ctx_engine.request_reg VDD ) ( u_ctx_engine.credit_reg VDD )
      ( u_ctx_engine.count_reg VDD ) ( FILLER_1 VDD ) ( TAP_1 VDD ) ( TAP_2 VDD ) ( u_power_ctrl._304_ VDD )
      ( u_scan_clamp.g_bit\[0\].u_and VDD ) ( u_scan_clamp.g_bit\[1\].u_and VDD ) + USE POWER ;
    - VDD_SW ( PIN VDD_SW ) ( u_link2.u_tx.valid_reg VDD ) ( wire1 VDD ) ( u_link3.u_tx.valid_reg VDD ) ( u_link3_port_gate.g_bit\[0\].u_and VDD )
      ( u_link2_port_gate.g_bit\[0\].u_and VDD ) ( u_link2_clamp.g_bit\[1\].u_and_7 VDD ) ( FILLER_0 VDD ) ( TAP_0 VDD ) ( TAP_3 VDD )
      ( u_link2.u_drain.last_reg VDD ) ( u_link3.u_drain.last_reg VDD ) ( wire5 VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 25 ;
    - clk ( PIN clk ) ( u_link2.u_tx.valid_reg CLK ) ( u_link3.u_tx.valid_reg CLK ) ( u_power_ctrl.iso_hold_reg CLK )
      ( u_ctx_engine.request_reg CLK ) ( u_ctx_engine.credit_reg CLK ) ( u_ctx_engine.count_reg CLK )
      ( u_link2.u_drain.last_reg CLK ) ( u_link3.u_drain.last_reg CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_power_ctrl._301_ B ) ( u_power_ctrl._302_ A ) ( u_power_ctrl._303_ B ) + USE SIGNAL ;
    - iso_hold_n ( u_power_ctrl.iso_hold_reg QN ) ( u_power_ctrl._301_ A ) ( u_power_ctrl._303_ A ) ( u_power_ctrl.iso_hold_reg D ) + USE SIGNAL ;
    - u_link2_clamp.pass\[0\] ( u_power_ctrl._301_ Y ) ( load_slew1 A ) ( u_power_ctrl._304_ B ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_power_ctrl._304_ A ) + USE SIGNAL ;
    - u_scan_clamp.pass ( u_power_ctrl._304_ Y ) ( u_scan_clamp.g_bit\[0\].u_and B ) ( u_scan_clamp.g_bit\[1\].u_and B ) + USE SIGNAL ;
    - _53100_ ( u_link2.u_drain.last_reg QN ) ( u_scan_clamp.g_bit\[1\].u_and A ) ( u_link2.u_drain.last_reg D ) + USE SIGNAL ;
    - _53101_ ( u_link3.u_drain.last_reg QN ) ( wire5 A ) ( u_link3.u_drain.last_reg D ) + USE SIGNAL ;
    - net5 ( wire5 Y ) ( u_scan_clamp.g_bit\[0\].u_and A ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_scan_clamp.g_bit\[0\].u_and Y ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_scan_clamp.g_bit\[1\].u_and Y ) + USE SIGNAL ;
    - net1 ( load_slew1 Y ) ( u_link2_clamp.g_bit\[0\].u_and B ) ( u_link2_clamp.g_bit\[1\].u_and B ) + USE SIGNAL ;
    - u_link3_clamp.pass\[0\] ( u_power_ctrl._303_ Y ) ( _80001_ A ) + USE SIGNAL ;
    - _09001_ ( _80001_ Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - net2 ( rebuffer2 Y ) ( u_link3_clamp.g_bit\[0\].u_and B ) + USE SIGNAL ;
    - strip_port_block ( u_power_ctrl._302_ Y ) ( u_link2_port_gate.g_bit\[0\].u_and B ) ( u_link3_port_gate.g_bit\[0\].u_and B ) + USE SIGNAL ;
    - link_out\[0\] ( u_link2.u_tx.valid_reg QN ) ( wire1 A ) ( u_link2_port_gate.g_bit\[0\].u_and A ) ( u_link2.u_tx.valid_reg D ) + USE SIGNAL ;
    - net3 ( wire1 Y ) ( u_link2_clamp.g_bit\[0\].u_and A ) + USE SIGNAL ;
    - net4 ( u_link2_clamp.g_bit\[1\].u_and_7 L ) ( u_link2_clamp.g_bit\[1\].u_and A ) + USE SIGNAL ;
    - link_out\[1\] ( u_link3.u_tx.valid_reg QN ) ( u_link3_clamp.g_bit\[0\].u_and A ) ( u_link3_port_gate.g_bit\[0\].u_and A )
      ( u_link3.u_tx.valid_reg D ) + USE SIGNAL ;
    - link2_tx_valid ( PIN link2_tx_valid ) ( u_link2_port_gate.g_bit\[0\].u_and Y ) + USE SIGNAL ;
    - link3_tx_valid ( PIN link3_tx_valid ) ( u_link3_port_gate.g_bit\[0\].u_and Y ) + USE SIGNAL ;
    - link_seen\[0\] ( u_link2_clamp.g_bit\[0\].u_and Y ) ( u_ctx_engine.request_reg D ) + USE SIGNAL ;
    - link_seen\[1\] ( u_link2_clamp.g_bit\[1\].u_and Y ) ( u_ctx_engine.count_reg D ) + USE SIGNAL ;
    - link_seen\[2\] ( u_link3_clamp.g_bit\[0\].u_and Y ) ( u_ctx_engine.credit_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
