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
COMPONENTS 183 ;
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
    - u_link2.u_out.truncated_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 41000 23760 ) N ;
    - u_link2_clamp.g_bit\[2\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 2700 ) N ;
    - u_link2.u_out.credit_error_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 42200 23760 ) N ;
    - u_link2_clamp.g_bit\[3\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 3040 ) N ;
    - u_link2.u_out.seq_error_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 43400 23760 ) N ;
    - u_link2_clamp.g_bit\[4\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 3380 ) N ;
    - u_link2.u_out.rx_idle_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 44600 23760 ) N ;
    - u_link2_clamp.g_bit\[5\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 3720 ) N ;
    - u_link2.u_out.tx_idle_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 45800 23760 ) N ;
    - u_link2_clamp.g_bit\[6\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 4060 ) N ;
    - u_link2.u_out.evt_data_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 47000 23760 ) N ;
    - u_link2_clamp.g_bit\[7\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 4400 ) N ;
    - u_link2.u_out.evt_valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 48200 23760 ) N ;
    - u_link2_clamp.g_bit\[39\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 4740 ) N ;
    - u_link2.u_out.wr_buffer_end_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 49400 23760 ) N ;
    - u_link2_clamp.g_bit\[40\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 5080 ) N ;
    - u_link2.u_out.wr_cport_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 50600 23760 ) N ;
    - u_link2_clamp.g_bit\[41\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 5420 ) N ;
    - u_link2.u_out.wr_strb_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 51800 23760 ) N ;
    - u_link2_clamp.g_bit\[47\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 5760 ) N ;
    - u_power_ctrl._421_ INVx1_ASAP7_75t_R + PLACED ( 16000 3700 ) N ;
    - u_link2.u_out.wr_strb_reg\[15\] DFFHQNx1_ASAP7_75t_R + PLACED ( 53000 23760 ) N ;
    - u_link2_clamp.g_bit\[62\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 6100 ) N ;
    - u_link2.u_out.wr_data_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 54200 23760 ) N ;
    - u_link2_clamp.g_bit\[79\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 6440 ) N ;
    - u_power_ctrl._422_ INVx1_ASAP7_75t_R + PLACED ( 16000 4700 ) N ;
    - u_link2.u_out.wr_data_reg\[44\] DFFHQNx1_ASAP7_75t_R + PLACED ( 55400 23760 ) N ;
    - u_link2_clamp.g_bit\[123\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 6780 ) N ;
    - u_power_ctrl._423_ INVx1_ASAP7_75t_R + PLACED ( 16000 5700 ) N ;
    - u_link2.u_out.wr_data_reg\[105\] DFFHQNx1_ASAP7_75t_R + PLACED ( 56600 23760 ) N ;
    - u_link2_clamp.g_bit\[184\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 7120 ) N ;
    - u_power_ctrl._424_ INVx1_ASAP7_75t_R + PLACED ( 16000 6700 ) N ;
    - u_link2.u_out.wr_data_reg\[166\] DFFHQNx1_ASAP7_75t_R + PLACED ( 41000 24300 ) N ;
    - u_link2_clamp.g_bit\[245\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 7460 ) N ;
    - u_power_ctrl._425_ INVx1_ASAP7_75t_R + PLACED ( 16000 7700 ) N ;
    - u_link2.u_out.wr_data_reg\[227\] DFFHQNx1_ASAP7_75t_R + PLACED ( 42200 24300 ) N ;
    - u_link2_clamp.g_bit\[306\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 7800 ) N ;
    - u_link2.u_out.wr_addr_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 43400 24300 ) N ;
    - u_link2_clamp.g_bit\[335\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 8140 ) N ;
    - u_power_ctrl._426_ INVx1_ASAP7_75t_R + PLACED ( 16000 8700 ) N ;
    - u_link2.u_out.wr_addr_reg\[32\] DFFHQNx1_ASAP7_75t_R + PLACED ( 44600 24300 ) N ;
    - u_link2_clamp.g_bit\[367\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 8480 ) N ;
    - u_link2.u_out.wr_valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 45800 24300 ) N ;
    - u_link2_clamp.g_bit\[378\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 8820 ) N ;
    - u_link2.u_out.rd_req_len_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 47000 24300 ) N ;
    - u_link2_clamp.g_bit\[379\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 9160 ) N ;
    - u_link2.u_out.rd_req_addr_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 48200 24300 ) N ;
    - u_link2_clamp.g_bit\[383\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 9500 ) N ;
    - u_link2.u_out.rd_req_valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 49400 24300 ) N ;
    - u_link2_clamp.g_bit\[426\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 9840 ) N ;
    - u_link2.u_out.rx_req_credit_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 50600 24300 ) N ;
    - u_link2_clamp.g_bit\[427\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 10180 ) N ;
    - u_power_ctrl._427_ INVx1_ASAP7_75t_R + PLACED ( 16000 9700 ) N ;
    - u_link2.u_out.rx_req_credit_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 51800 24300 ) N ;
    - u_link2_clamp.g_bit\[428\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 10520 ) N ;
    - u_link2.u_out.rx_req_words_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 53000 24300 ) N ;
    - u_link2_clamp.g_bit\[443\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 10860 ) N ;
    - u_link2.u_out.rx_req_seq_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 54200 24300 ) N ;
    - u_link2_clamp.g_bit\[448\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 11200 ) N ;
    - u_link2.u_out.rx_req_cport_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 55400 24300 ) N ;
    - u_link2_clamp.g_bit\[464\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 11540 ) N ;
    - u_link2.u_out.rx_req_valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 56600 24300 ) N ;
    - u_link2_clamp.g_bit\[470\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 11880 ) N ;
    - u_link2.u_out.tx_req_words_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 41000 24840 ) N ;
    - u_link2_clamp.g_bit\[471\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 12220 ) N ;
    - u_link2.u_out.tx_req_cport_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 42200 24840 ) N ;
    - u_link2_clamp.g_bit\[476\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 12560 ) N ;
    - u_link2.u_out.tx_req_hold_credit_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 43400 24840 ) N ;
    - u_link2_clamp.g_bit\[482\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 12900 ) N ;
    - u_link2.u_out.tx_req_credit_only_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 44600 24840 ) N ;
    - u_link2_clamp.g_bit\[483\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 13240 ) N ;
    - u_link2.u_out.tx_req_valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 45800 24840 ) N ;
    - u_link2_clamp.g_bit\[484\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 13580 ) N ;
    - u_link2.u_out.queue_free_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 47000 24840 ) N ;
    - u_link2_clamp.g_bit\[485\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 13920 ) N ;
    - u_link2.u_tx.data_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 44000 16200 ) N ;
    - u_link3.u_out.truncated_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 48200 24840 ) N ;
    - u_link3_clamp.g_bit\[2\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 14260 ) N ;
    - u_link3.u_out.credit_error_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 49400 24840 ) N ;
    - u_link3_clamp.g_bit\[3\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 14600 ) N ;
    - u_link3.u_out.seq_error_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 50600 24840 ) N ;
    - u_link3_clamp.g_bit\[4\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 14940 ) N ;
    - u_link3.u_out.rx_idle_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 51800 24840 ) N ;
    - u_link3_clamp.g_bit\[5\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 15280 ) N ;
    - u_link3.u_out.tx_idle_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 53000 24840 ) N ;
    - u_link3_clamp.g_bit\[6\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 15620 ) N ;
    - u_link3.u_out.evt_data_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 54200 24840 ) N ;
    - u_link3_clamp.g_bit\[7\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 15960 ) N ;
    - u_link3.u_out.evt_valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 55400 24840 ) N ;
    - u_link3_clamp.g_bit\[39\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 16300 ) N ;
    - u_link3.u_out.wr_buffer_end_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 56600 24840 ) N ;
    - u_link3_clamp.g_bit\[40\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 16640 ) N ;
    - u_link3.u_out.wr_cport_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 41000 25380 ) N ;
    - u_link3_clamp.g_bit\[41\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 16980 ) N ;
    - u_link3.u_out.wr_strb_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 42200 25380 ) N ;
    - u_link3_clamp.g_bit\[47\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 17320 ) N ;
    - u_power_ctrl._431_ INVx1_ASAP7_75t_R + PLACED ( 17500 3700 ) N ;
    - u_link3.u_out.wr_strb_reg\[15\] DFFHQNx1_ASAP7_75t_R + PLACED ( 43400 25380 ) N ;
    - u_link3_clamp.g_bit\[62\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 17660 ) N ;
    - u_link3.u_out.wr_data_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 44600 25380 ) N ;
    - u_link3_clamp.g_bit\[79\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 18000 ) N ;
    - u_power_ctrl._432_ INVx1_ASAP7_75t_R + PLACED ( 17500 4700 ) N ;
    - u_link3.u_out.wr_data_reg\[44\] DFFHQNx1_ASAP7_75t_R + PLACED ( 45800 25380 ) N ;
    - u_link3_clamp.g_bit\[123\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 18340 ) N ;
    - u_power_ctrl._433_ INVx1_ASAP7_75t_R + PLACED ( 17500 5700 ) N ;
    - u_link3.u_out.wr_data_reg\[105\] DFFHQNx1_ASAP7_75t_R + PLACED ( 47000 25380 ) N ;
    - u_link3_clamp.g_bit\[184\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 18680 ) N ;
    - u_power_ctrl._434_ INVx1_ASAP7_75t_R + PLACED ( 17500 6700 ) N ;
    - u_link3.u_out.wr_data_reg\[166\] DFFHQNx1_ASAP7_75t_R + PLACED ( 48200 25380 ) N ;
    - u_link3_clamp.g_bit\[245\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 19020 ) N ;
    - u_power_ctrl._435_ INVx1_ASAP7_75t_R + PLACED ( 17500 7700 ) N ;
    - u_link3.u_out.wr_data_reg\[227\] DFFHQNx1_ASAP7_75t_R + PLACED ( 49400 25380 ) N ;
    - u_link3_clamp.g_bit\[306\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 19360 ) N ;
    - u_link3.u_out.wr_addr_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 50600 25380 ) N ;
    - u_link3_clamp.g_bit\[335\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 19700 ) N ;
    - u_power_ctrl._436_ INVx1_ASAP7_75t_R + PLACED ( 17500 8700 ) N ;
    - u_link3.u_out.wr_addr_reg\[32\] DFFHQNx1_ASAP7_75t_R + PLACED ( 51800 25380 ) N ;
    - u_link3_clamp.g_bit\[367\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 20040 ) N ;
    - u_link3.u_out.wr_valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 53000 25380 ) N ;
    - u_link3_clamp.g_bit\[378\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 20380 ) N ;
    - u_link3.u_out.rd_req_len_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 54200 25380 ) N ;
    - u_link3_clamp.g_bit\[379\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 20720 ) N ;
    - u_link3.u_out.rd_req_addr_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 55400 25380 ) N ;
    - u_link3_clamp.g_bit\[383\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 21060 ) N ;
    - u_link3.u_out.rd_req_valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 56600 25380 ) N ;
    - u_link3_clamp.g_bit\[426\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 21400 ) N ;
    - u_link3.u_out.rx_req_credit_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 41000 25920 ) N ;
    - u_link3_clamp.g_bit\[427\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 21740 ) N ;
    - u_power_ctrl._437_ INVx1_ASAP7_75t_R + PLACED ( 17500 9700 ) N ;
    - u_link3.u_out.rx_req_credit_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 42200 25920 ) N ;
    - u_link3_clamp.g_bit\[428\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 22080 ) N ;
    - u_link3.u_out.rx_req_words_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 43400 25920 ) N ;
    - u_link3_clamp.g_bit\[443\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 22420 ) N ;
    - u_link3.u_out.rx_req_seq_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 44600 25920 ) N ;
    - u_link3_clamp.g_bit\[448\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 22760 ) N ;
    - u_link3.u_out.rx_req_cport_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 45800 25920 ) N ;
    - u_link3_clamp.g_bit\[464\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 23100 ) N ;
    - u_link3.u_out.rx_req_valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 47000 25920 ) N ;
    - u_link3_clamp.g_bit\[470\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 23440 ) N ;
    - u_link3.u_out.tx_req_words_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 48200 25920 ) N ;
    - u_link3_clamp.g_bit\[471\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 23780 ) N ;
    - u_link3.u_out.tx_req_cport_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 49400 25920 ) N ;
    - u_link3_clamp.g_bit\[476\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 24120 ) N ;
    - u_link3.u_out.tx_req_hold_credit_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 50600 25920 ) N ;
    - u_link3_clamp.g_bit\[482\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 24460 ) N ;
    - u_link3.u_out.tx_req_credit_only_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 51800 25920 ) N ;
    - u_link3_clamp.g_bit\[483\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 24800 ) N ;
    - u_link3.u_out.tx_req_valid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 53000 25920 ) N ;
    - u_link3_clamp.g_bit\[484\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 25140 ) N ;
    - u_link3.u_out.queue_free_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 54200 25920 ) N ;
    - u_link3_clamp.g_bit\[485\].u_and AND2x2_ASAP7_75t_R + PLACED ( 39000 25480 ) N ;
    - u_link3.u_tx.data_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 49000 16200 ) N ;
END COMPONENTS
PINS 12 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - link2_tx_valid + NET link2_tx_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - link3_tx_valid + NET link3_tx_valid + DIRECTION OUTPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - link2_tx_data[0] + NET link2_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - link3_tx_data[0] + NET link3_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - VDD_SW + NET VDD_SW + SPECIAL + DIRECTION INPUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
END PINS
SPECIALNETS 3 ;
    - VDD ( PIN VDD ) ( u_link2_clamp.g_bit\[0\].u_and VDD ) ( u_link2_clamp.g_bit\[1\].u_and VDD )
      ( u_link3_clamp.g_bit\[0\].u_and VDD )
      ( u_power_ctrl.iso_hold_reg VDD ) ( u_power_ctrl._301_ VDD ) ( u_power_ctrl._302_ VDD ) ( u_power_ctrl._303_ VDD )
      ( load_slew1 VDD ) ( _80001_ VDD ) ( rebuffer2 VDD ) ( u_ctx_engine.request_reg VDD ) ( u_ctx_engine.credit_reg VDD )
      ( u_ctx_engine.count_reg VDD ) ( FILLER_1 VDD ) ( TAP_1 VDD ) ( TAP_2 VDD ) ( u_power_ctrl._304_ VDD )
      ( u_scan_clamp.g_bit\[0\].u_and VDD ) ( u_scan_clamp.g_bit\[1\].u_and VDD )
      ( u_link2_clamp.g_bit\[2\].u_and VDD ) ( u_link2_clamp.g_bit\[3\].u_and VDD )
      ( u_link2_clamp.g_bit\[4\].u_and VDD ) ( u_link2_clamp.g_bit\[5\].u_and VDD )
      ( u_link2_clamp.g_bit\[6\].u_and VDD ) ( u_link2_clamp.g_bit\[7\].u_and VDD )
      ( u_link2_clamp.g_bit\[39\].u_and VDD ) ( u_link2_clamp.g_bit\[40\].u_and VDD )
      ( u_link2_clamp.g_bit\[41\].u_and VDD ) ( u_link2_clamp.g_bit\[47\].u_and VDD ) ( u_power_ctrl._421_ VDD )
      ( u_link2_clamp.g_bit\[62\].u_and VDD ) ( u_link2_clamp.g_bit\[79\].u_and VDD ) ( u_power_ctrl._422_ VDD )
      ( u_link2_clamp.g_bit\[123\].u_and VDD ) ( u_power_ctrl._423_ VDD ) ( u_link2_clamp.g_bit\[184\].u_and VDD )
      ( u_power_ctrl._424_ VDD ) ( u_link2_clamp.g_bit\[245\].u_and VDD ) ( u_power_ctrl._425_ VDD )
      ( u_link2_clamp.g_bit\[306\].u_and VDD ) ( u_link2_clamp.g_bit\[335\].u_and VDD ) ( u_power_ctrl._426_ VDD )
      ( u_link2_clamp.g_bit\[367\].u_and VDD ) ( u_link2_clamp.g_bit\[378\].u_and VDD )
      ( u_link2_clamp.g_bit\[379\].u_and VDD ) ( u_link2_clamp.g_bit\[383\].u_and VDD )
      ( u_link2_clamp.g_bit\[426\].u_and VDD ) ( u_link2_clamp.g_bit\[427\].u_and VDD ) ( u_power_ctrl._427_ VDD )
      ( u_link2_clamp.g_bit\[428\].u_and VDD ) ( u_link2_clamp.g_bit\[443\].u_and VDD )
      ( u_link2_clamp.g_bit\[448\].u_and VDD ) ( u_link2_clamp.g_bit\[464\].u_and VDD )
      ( u_link2_clamp.g_bit\[470\].u_and VDD ) ( u_link2_clamp.g_bit\[471\].u_and VDD )
      ( u_link2_clamp.g_bit\[476\].u_and VDD ) ( u_link2_clamp.g_bit\[482\].u_and VDD )
      ( u_link2_clamp.g_bit\[483\].u_and VDD ) ( u_link2_clamp.g_bit\[484\].u_and VDD )
      ( u_link2_clamp.g_bit\[485\].u_and VDD ) ( u_link3_clamp.g_bit\[2\].u_and VDD )
      ( u_link3_clamp.g_bit\[3\].u_and VDD ) ( u_link3_clamp.g_bit\[4\].u_and VDD )
      ( u_link3_clamp.g_bit\[5\].u_and VDD ) ( u_link3_clamp.g_bit\[6\].u_and VDD )
      ( u_link3_clamp.g_bit\[7\].u_and VDD ) ( u_link3_clamp.g_bit\[39\].u_and VDD )
      ( u_link3_clamp.g_bit\[40\].u_and VDD ) ( u_link3_clamp.g_bit\[41\].u_and VDD )
      ( u_link3_clamp.g_bit\[47\].u_and VDD ) ( u_power_ctrl._431_ VDD ) ( u_link3_clamp.g_bit\[62\].u_and VDD )
      ( u_link3_clamp.g_bit\[79\].u_and VDD ) ( u_power_ctrl._432_ VDD ) ( u_link3_clamp.g_bit\[123\].u_and VDD )
      ( u_power_ctrl._433_ VDD ) ( u_link3_clamp.g_bit\[184\].u_and VDD ) ( u_power_ctrl._434_ VDD )
      ( u_link3_clamp.g_bit\[245\].u_and VDD ) ( u_power_ctrl._435_ VDD ) ( u_link3_clamp.g_bit\[306\].u_and VDD )
      ( u_link3_clamp.g_bit\[335\].u_and VDD ) ( u_power_ctrl._436_ VDD ) ( u_link3_clamp.g_bit\[367\].u_and VDD )
      ( u_link3_clamp.g_bit\[378\].u_and VDD ) ( u_link3_clamp.g_bit\[379\].u_and VDD )
      ( u_link3_clamp.g_bit\[383\].u_and VDD ) ( u_link3_clamp.g_bit\[426\].u_and VDD )
      ( u_link3_clamp.g_bit\[427\].u_and VDD ) ( u_power_ctrl._437_ VDD ) ( u_link3_clamp.g_bit\[428\].u_and VDD )
      ( u_link3_clamp.g_bit\[443\].u_and VDD ) ( u_link3_clamp.g_bit\[448\].u_and VDD )
      ( u_link3_clamp.g_bit\[464\].u_and VDD ) ( u_link3_clamp.g_bit\[470\].u_and VDD )
      ( u_link3_clamp.g_bit\[471\].u_and VDD ) ( u_link3_clamp.g_bit\[476\].u_and VDD )
      ( u_link3_clamp.g_bit\[482\].u_and VDD ) ( u_link3_clamp.g_bit\[483\].u_and VDD )
      ( u_link3_clamp.g_bit\[484\].u_and VDD ) ( u_link3_clamp.g_bit\[485\].u_and VDD ) + USE POWER ;
    - VDD_SW ( PIN VDD_SW ) ( u_link2.u_tx.valid_reg VDD ) ( wire1 VDD ) ( u_link3.u_tx.valid_reg VDD )
      ( u_link3_port_gate.g_bit\[0\].u_and VDD )
      ( u_link2_port_gate.g_bit\[0\].u_and VDD ) ( u_link2_clamp.g_bit\[1\].u_and_7 VDD ) ( FILLER_0 VDD ) ( TAP_0 VDD )
      ( TAP_3 VDD )
      ( u_link2.u_drain.last_reg VDD ) ( u_link3.u_drain.last_reg VDD ) ( wire5 VDD )
      ( u_link2.u_out.truncated_reg VDD ) ( u_link2.u_out.credit_error_reg VDD ) ( u_link2.u_out.seq_error_reg VDD )
      ( u_link2.u_out.rx_idle_reg VDD ) ( u_link2.u_out.tx_idle_reg VDD ) ( u_link2.u_out.evt_data_reg\[0\] VDD )
      ( u_link2.u_out.evt_valid_reg VDD ) ( u_link2.u_out.wr_buffer_end_reg VDD )
      ( u_link2.u_out.wr_cport_reg\[0\] VDD ) ( u_link2.u_out.wr_strb_reg\[0\] VDD )
      ( u_link2.u_out.wr_strb_reg\[15\] VDD ) ( u_link2.u_out.wr_data_reg\[0\] VDD )
      ( u_link2.u_out.wr_data_reg\[44\] VDD ) ( u_link2.u_out.wr_data_reg\[105\] VDD )
      ( u_link2.u_out.wr_data_reg\[166\] VDD ) ( u_link2.u_out.wr_data_reg\[227\] VDD )
      ( u_link2.u_out.wr_addr_reg\[0\] VDD ) ( u_link2.u_out.wr_addr_reg\[32\] VDD )
      ( u_link2.u_out.wr_valid_reg VDD ) ( u_link2.u_out.rd_req_len_reg\[0\] VDD )
      ( u_link2.u_out.rd_req_addr_reg\[0\] VDD ) ( u_link2.u_out.rd_req_valid_reg VDD )
      ( u_link2.u_out.rx_req_credit_reg\[0\] VDD ) ( u_link2.u_out.rx_req_credit_reg\[1\] VDD )
      ( u_link2.u_out.rx_req_words_reg\[0\] VDD ) ( u_link2.u_out.rx_req_seq_reg\[0\] VDD )
      ( u_link2.u_out.rx_req_cport_reg\[0\] VDD ) ( u_link2.u_out.rx_req_valid_reg VDD )
      ( u_link2.u_out.tx_req_words_reg\[0\] VDD ) ( u_link2.u_out.tx_req_cport_reg\[0\] VDD )
      ( u_link2.u_out.tx_req_hold_credit_reg VDD ) ( u_link2.u_out.tx_req_credit_only_reg VDD )
      ( u_link2.u_out.tx_req_valid_reg VDD ) ( u_link2.u_out.queue_free_reg\[0\] VDD ) ( u_link2.u_tx.data_reg VDD )
      ( u_link3.u_out.truncated_reg VDD ) ( u_link3.u_out.credit_error_reg VDD ) ( u_link3.u_out.seq_error_reg VDD )
      ( u_link3.u_out.rx_idle_reg VDD ) ( u_link3.u_out.tx_idle_reg VDD ) ( u_link3.u_out.evt_data_reg\[0\] VDD )
      ( u_link3.u_out.evt_valid_reg VDD ) ( u_link3.u_out.wr_buffer_end_reg VDD )
      ( u_link3.u_out.wr_cport_reg\[0\] VDD ) ( u_link3.u_out.wr_strb_reg\[0\] VDD )
      ( u_link3.u_out.wr_strb_reg\[15\] VDD ) ( u_link3.u_out.wr_data_reg\[0\] VDD )
      ( u_link3.u_out.wr_data_reg\[44\] VDD ) ( u_link3.u_out.wr_data_reg\[105\] VDD )
      ( u_link3.u_out.wr_data_reg\[166\] VDD ) ( u_link3.u_out.wr_data_reg\[227\] VDD )
      ( u_link3.u_out.wr_addr_reg\[0\] VDD ) ( u_link3.u_out.wr_addr_reg\[32\] VDD )
      ( u_link3.u_out.wr_valid_reg VDD ) ( u_link3.u_out.rd_req_len_reg\[0\] VDD )
      ( u_link3.u_out.rd_req_addr_reg\[0\] VDD ) ( u_link3.u_out.rd_req_valid_reg VDD )
      ( u_link3.u_out.rx_req_credit_reg\[0\] VDD ) ( u_link3.u_out.rx_req_credit_reg\[1\] VDD )
      ( u_link3.u_out.rx_req_words_reg\[0\] VDD ) ( u_link3.u_out.rx_req_seq_reg\[0\] VDD )
      ( u_link3.u_out.rx_req_cport_reg\[0\] VDD ) ( u_link3.u_out.rx_req_valid_reg VDD )
      ( u_link3.u_out.tx_req_words_reg\[0\] VDD ) ( u_link3.u_out.tx_req_cport_reg\[0\] VDD )
      ( u_link3.u_out.tx_req_hold_credit_reg VDD ) ( u_link3.u_out.tx_req_credit_only_reg VDD )
      ( u_link3.u_out.tx_req_valid_reg VDD ) ( u_link3.u_out.queue_free_reg\[0\] VDD ) ( u_link3.u_tx.data_reg VDD ) + USE POWER ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 109 ;
    - clk ( PIN clk ) ( u_link2.u_tx.valid_reg CLK ) ( u_link3.u_tx.valid_reg CLK ) ( u_power_ctrl.iso_hold_reg CLK )
      ( u_ctx_engine.request_reg CLK ) ( u_ctx_engine.credit_reg CLK ) ( u_ctx_engine.count_reg CLK )
      ( u_link2.u_drain.last_reg CLK ) ( u_link3.u_drain.last_reg CLK )
      ( u_link2.u_out.truncated_reg CLK ) ( u_link2.u_out.credit_error_reg CLK ) ( u_link2.u_out.seq_error_reg CLK )
      ( u_link2.u_out.rx_idle_reg CLK ) ( u_link2.u_out.tx_idle_reg CLK ) ( u_link2.u_out.evt_data_reg\[0\] CLK )
      ( u_link2.u_out.evt_valid_reg CLK ) ( u_link2.u_out.wr_buffer_end_reg CLK )
      ( u_link2.u_out.wr_cport_reg\[0\] CLK ) ( u_link2.u_out.wr_strb_reg\[0\] CLK )
      ( u_link2.u_out.wr_strb_reg\[15\] CLK ) ( u_link2.u_out.wr_data_reg\[0\] CLK )
      ( u_link2.u_out.wr_data_reg\[44\] CLK ) ( u_link2.u_out.wr_data_reg\[105\] CLK )
      ( u_link2.u_out.wr_data_reg\[166\] CLK ) ( u_link2.u_out.wr_data_reg\[227\] CLK )
      ( u_link2.u_out.wr_addr_reg\[0\] CLK ) ( u_link2.u_out.wr_addr_reg\[32\] CLK )
      ( u_link2.u_out.wr_valid_reg CLK ) ( u_link2.u_out.rd_req_len_reg\[0\] CLK )
      ( u_link2.u_out.rd_req_addr_reg\[0\] CLK ) ( u_link2.u_out.rd_req_valid_reg CLK )
      ( u_link2.u_out.rx_req_credit_reg\[0\] CLK ) ( u_link2.u_out.rx_req_credit_reg\[1\] CLK )
      ( u_link2.u_out.rx_req_words_reg\[0\] CLK ) ( u_link2.u_out.rx_req_seq_reg\[0\] CLK )
      ( u_link2.u_out.rx_req_cport_reg\[0\] CLK ) ( u_link2.u_out.rx_req_valid_reg CLK )
      ( u_link2.u_out.tx_req_words_reg\[0\] CLK ) ( u_link2.u_out.tx_req_cport_reg\[0\] CLK )
      ( u_link2.u_out.tx_req_hold_credit_reg CLK ) ( u_link2.u_out.tx_req_credit_only_reg CLK )
      ( u_link2.u_out.tx_req_valid_reg CLK ) ( u_link2.u_out.queue_free_reg\[0\] CLK ) ( u_link2.u_tx.data_reg CLK )
      ( u_link3.u_out.truncated_reg CLK ) ( u_link3.u_out.credit_error_reg CLK ) ( u_link3.u_out.seq_error_reg CLK )
      ( u_link3.u_out.rx_idle_reg CLK ) ( u_link3.u_out.tx_idle_reg CLK ) ( u_link3.u_out.evt_data_reg\[0\] CLK )
      ( u_link3.u_out.evt_valid_reg CLK ) ( u_link3.u_out.wr_buffer_end_reg CLK )
      ( u_link3.u_out.wr_cport_reg\[0\] CLK ) ( u_link3.u_out.wr_strb_reg\[0\] CLK )
      ( u_link3.u_out.wr_strb_reg\[15\] CLK ) ( u_link3.u_out.wr_data_reg\[0\] CLK )
      ( u_link3.u_out.wr_data_reg\[44\] CLK ) ( u_link3.u_out.wr_data_reg\[105\] CLK )
      ( u_link3.u_out.wr_data_reg\[166\] CLK ) ( u_link3.u_out.wr_data_reg\[227\] CLK )
      ( u_link3.u_out.wr_addr_reg\[0\] CLK ) ( u_link3.u_out.wr_addr_reg\[32\] CLK )
      ( u_link3.u_out.wr_valid_reg CLK ) ( u_link3.u_out.rd_req_len_reg\[0\] CLK )
      ( u_link3.u_out.rd_req_addr_reg\[0\] CLK ) ( u_link3.u_out.rd_req_valid_reg CLK )
      ( u_link3.u_out.rx_req_credit_reg\[0\] CLK ) ( u_link3.u_out.rx_req_credit_reg\[1\] CLK )
      ( u_link3.u_out.rx_req_words_reg\[0\] CLK ) ( u_link3.u_out.rx_req_seq_reg\[0\] CLK )
      ( u_link3.u_out.rx_req_cport_reg\[0\] CLK ) ( u_link3.u_out.rx_req_valid_reg CLK )
      ( u_link3.u_out.tx_req_words_reg\[0\] CLK ) ( u_link3.u_out.tx_req_cport_reg\[0\] CLK )
      ( u_link3.u_out.tx_req_hold_credit_reg CLK ) ( u_link3.u_out.tx_req_credit_only_reg CLK )
      ( u_link3.u_out.tx_req_valid_reg CLK ) ( u_link3.u_out.queue_free_reg\[0\] CLK )
      ( u_link3.u_tx.data_reg CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_power_ctrl._301_ B ) ( u_power_ctrl._302_ A ) ( u_power_ctrl._303_ B ) + USE SIGNAL ;
    - iso_hold_n ( u_power_ctrl.iso_hold_reg QN ) ( u_power_ctrl._301_ A ) ( u_power_ctrl._303_ A )
      ( u_power_ctrl._421_ A ) ( u_power_ctrl._422_ A ) ( u_power_ctrl._423_ A ) ( u_power_ctrl._424_ A )
      ( u_power_ctrl._425_ A ) ( u_power_ctrl._426_ A ) ( u_power_ctrl._427_ A ) ( u_power_ctrl._431_ A )
      ( u_power_ctrl._432_ A ) ( u_power_ctrl._433_ A ) ( u_power_ctrl._434_ A ) ( u_power_ctrl._435_ A )
      ( u_power_ctrl._436_ A ) ( u_power_ctrl._437_ A ) ( u_power_ctrl.iso_hold_reg D ) + USE SIGNAL ;
    - u_link2_clamp.pass\[0\] ( u_power_ctrl._301_ Y ) ( load_slew1 A ) ( u_power_ctrl._304_ B ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_power_ctrl._304_ A ) + USE SIGNAL ;
    - u_scan_clamp.pass ( u_power_ctrl._304_ Y ) ( u_scan_clamp.g_bit\[0\].u_and B )
      ( u_scan_clamp.g_bit\[1\].u_and B ) + USE SIGNAL ;
    - _53100_ ( u_link2.u_drain.last_reg QN ) ( u_scan_clamp.g_bit\[1\].u_and A ) ( u_link2.u_drain.last_reg D ) + USE SIGNAL ;
    - _53101_ ( u_link3.u_drain.last_reg QN ) ( wire5 A ) ( u_link3.u_drain.last_reg D ) + USE SIGNAL ;
    - net5 ( wire5 Y ) ( u_scan_clamp.g_bit\[0\].u_and A ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_scan_clamp.g_bit\[0\].u_and Y ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_scan_clamp.g_bit\[1\].u_and Y ) + USE SIGNAL ;
    - net1 ( load_slew1 Y ) ( u_link2_clamp.g_bit\[0\].u_and B ) ( u_link2_clamp.g_bit\[1\].u_and B )
      ( u_link2_clamp.g_bit\[2\].u_and B ) ( u_link2_clamp.g_bit\[3\].u_and B ) ( u_link2_clamp.g_bit\[4\].u_and B )
      ( u_link2_clamp.g_bit\[5\].u_and B ) ( u_link2_clamp.g_bit\[6\].u_and B ) ( u_link2_clamp.g_bit\[7\].u_and B )
      ( u_link2_clamp.g_bit\[39\].u_and B ) ( u_link2_clamp.g_bit\[40\].u_and B ) ( u_link2_clamp.g_bit\[41\].u_and B )
      ( u_link2_clamp.g_bit\[47\].u_and B ) + USE SIGNAL ;
    - u_link3_clamp.pass\[0\] ( u_power_ctrl._303_ Y ) ( _80001_ A ) + USE SIGNAL ;
    - _09001_ ( _80001_ Y ) ( rebuffer2 A ) + USE SIGNAL ;
    - net2 ( rebuffer2 Y ) ( u_link3_clamp.g_bit\[0\].u_and B ) ( u_link3_clamp.g_bit\[2\].u_and B )
      ( u_link3_clamp.g_bit\[3\].u_and B ) ( u_link3_clamp.g_bit\[4\].u_and B ) ( u_link3_clamp.g_bit\[5\].u_and B )
      ( u_link3_clamp.g_bit\[6\].u_and B ) ( u_link3_clamp.g_bit\[7\].u_and B ) ( u_link3_clamp.g_bit\[39\].u_and B )
      ( u_link3_clamp.g_bit\[40\].u_and B ) ( u_link3_clamp.g_bit\[41\].u_and B )
      ( u_link3_clamp.g_bit\[47\].u_and B ) + USE SIGNAL ;
    - strip_port_block ( u_power_ctrl._302_ Y ) ( u_link2_port_gate.g_bit\[0\].u_and B )
      ( u_link3_port_gate.g_bit\[0\].u_and B ) + USE SIGNAL ;
    - link_out\[0\] ( u_link2.u_tx.valid_reg QN ) ( wire1 A ) ( u_link2_port_gate.g_bit\[0\].u_and A )
      ( u_link2.u_tx.valid_reg D ) + USE SIGNAL ;
    - net3 ( wire1 Y ) ( u_link2_clamp.g_bit\[0\].u_and A ) + USE SIGNAL ;
    - net4 ( u_link2_clamp.g_bit\[1\].u_and_7 L ) ( u_link2_clamp.g_bit\[1\].u_and A ) + USE SIGNAL ;
    - link_out\[1\] ( u_link3.u_tx.valid_reg QN ) ( u_link3_clamp.g_bit\[0\].u_and A ) ( u_link3_port_gate.g_bit\[0\].u_and A )
      ( u_link3.u_tx.valid_reg D ) + USE SIGNAL ;
    - link2_tx_valid ( PIN link2_tx_valid ) ( u_link2_port_gate.g_bit\[0\].u_and Y ) + USE SIGNAL ;
    - link3_tx_valid ( PIN link3_tx_valid ) ( u_link3_port_gate.g_bit\[0\].u_and Y ) + USE SIGNAL ;
    - link_seen\[0\] ( u_link2_clamp.g_bit\[0\].u_and Y ) ( u_ctx_engine.request_reg D ) + USE SIGNAL ;
    - link_seen\[1\] ( u_link2_clamp.g_bit\[1\].u_and Y ) ( u_ctx_engine.count_reg D ) + USE SIGNAL ;
    - link_seen\[2\] ( u_link3_clamp.g_bit\[0\].u_and Y ) ( u_ctx_engine.credit_reg D ) + USE SIGNAL ;
    - _60000_ ( u_link2.u_out.truncated_reg QN ) ( u_link2_clamp.g_bit\[2\].u_and A )
      ( u_link2.u_out.truncated_reg D ) + USE SIGNAL ;
    - _60001_ ( u_link2.u_out.credit_error_reg QN ) ( u_link2_clamp.g_bit\[3\].u_and A )
      ( u_link2.u_out.credit_error_reg D ) + USE SIGNAL ;
    - _60002_ ( u_link2.u_out.seq_error_reg QN ) ( u_link2_clamp.g_bit\[4\].u_and A )
      ( u_link2.u_out.seq_error_reg D ) + USE SIGNAL ;
    - _60003_ ( u_link2.u_out.rx_idle_reg QN ) ( u_link2_clamp.g_bit\[5\].u_and A ) ( u_link2.u_out.rx_idle_reg D ) + USE SIGNAL ;
    - _60004_ ( u_link2.u_out.tx_idle_reg QN ) ( u_link2_clamp.g_bit\[6\].u_and A ) ( u_link2.u_out.tx_idle_reg D ) + USE SIGNAL ;
    - _60005_ ( u_link2.u_out.evt_data_reg\[0\] QN ) ( u_link2_clamp.g_bit\[7\].u_and A )
      ( u_link2.u_out.evt_data_reg\[0\] D ) + USE SIGNAL ;
    - _60006_ ( u_link2.u_out.evt_valid_reg QN ) ( u_link2_clamp.g_bit\[39\].u_and A )
      ( u_link2.u_out.evt_valid_reg D ) + USE SIGNAL ;
    - _60007_ ( u_link2.u_out.wr_buffer_end_reg QN ) ( u_link2_clamp.g_bit\[40\].u_and A )
      ( u_link2.u_out.wr_buffer_end_reg D ) + USE SIGNAL ;
    - _60008_ ( u_link2.u_out.wr_cport_reg\[0\] QN ) ( u_link2_clamp.g_bit\[41\].u_and A )
      ( u_link2.u_out.wr_cport_reg\[0\] D ) + USE SIGNAL ;
    - _60009_ ( u_link2.u_out.wr_strb_reg\[0\] QN ) ( u_link2_clamp.g_bit\[47\].u_and A )
      ( u_link2.u_out.wr_strb_reg\[0\] D ) + USE SIGNAL ;
    - u_link2_clamp.pass\[1\] ( u_power_ctrl._421_ Y ) ( u_link2_clamp.g_bit\[62\].u_and B )
      ( u_link2_clamp.g_bit\[79\].u_and B ) + USE SIGNAL ;
    - _60010_ ( u_link2.u_out.wr_strb_reg\[15\] QN ) ( u_link2_clamp.g_bit\[62\].u_and A )
      ( u_link2.u_out.wr_strb_reg\[15\] D ) + USE SIGNAL ;
    - _60011_ ( u_link2.u_out.wr_data_reg\[0\] QN ) ( u_link2_clamp.g_bit\[79\].u_and A )
      ( u_link2.u_out.wr_data_reg\[0\] D ) + USE SIGNAL ;
    - u_link2_clamp.pass\[2\] ( u_power_ctrl._422_ Y ) ( u_link2_clamp.g_bit\[123\].u_and B ) + USE SIGNAL ;
    - _60012_ ( u_link2.u_out.wr_data_reg\[44\] QN ) ( u_link2_clamp.g_bit\[123\].u_and A )
      ( u_link2.u_out.wr_data_reg\[44\] D ) + USE SIGNAL ;
    - u_link2_clamp.pass\[3\] ( u_power_ctrl._423_ Y ) ( u_link2_clamp.g_bit\[184\].u_and B ) + USE SIGNAL ;
    - _60013_ ( u_link2.u_out.wr_data_reg\[105\] QN ) ( u_link2_clamp.g_bit\[184\].u_and A )
      ( u_link2.u_out.wr_data_reg\[105\] D ) + USE SIGNAL ;
    - u_link2_clamp.pass\[4\] ( u_power_ctrl._424_ Y ) ( u_link2_clamp.g_bit\[245\].u_and B ) + USE SIGNAL ;
    - _60014_ ( u_link2.u_out.wr_data_reg\[166\] QN ) ( u_link2_clamp.g_bit\[245\].u_and A )
      ( u_link2.u_out.wr_data_reg\[166\] D ) + USE SIGNAL ;
    - u_link2_clamp.pass\[5\] ( u_power_ctrl._425_ Y ) ( u_link2_clamp.g_bit\[306\].u_and B )
      ( u_link2_clamp.g_bit\[335\].u_and B ) + USE SIGNAL ;
    - _60015_ ( u_link2.u_out.wr_data_reg\[227\] QN ) ( u_link2_clamp.g_bit\[306\].u_and A )
      ( u_link2.u_out.wr_data_reg\[227\] D ) + USE SIGNAL ;
    - _60016_ ( u_link2.u_out.wr_addr_reg\[0\] QN ) ( u_link2_clamp.g_bit\[335\].u_and A )
      ( u_link2.u_out.wr_addr_reg\[0\] D ) + USE SIGNAL ;
    - u_link2_clamp.pass\[6\] ( u_power_ctrl._426_ Y ) ( u_link2_clamp.g_bit\[367\].u_and B )
      ( u_link2_clamp.g_bit\[378\].u_and B )
      ( u_link2_clamp.g_bit\[379\].u_and B ) ( u_link2_clamp.g_bit\[383\].u_and B )
      ( u_link2_clamp.g_bit\[426\].u_and B ) ( u_link2_clamp.g_bit\[427\].u_and B ) + USE SIGNAL ;
    - _60017_ ( u_link2.u_out.wr_addr_reg\[32\] QN ) ( u_link2_clamp.g_bit\[367\].u_and A )
      ( u_link2.u_out.wr_addr_reg\[32\] D ) + USE SIGNAL ;
    - _60018_ ( u_link2.u_out.wr_valid_reg QN ) ( u_link2_clamp.g_bit\[378\].u_and A )
      ( u_link2.u_out.wr_valid_reg D ) + USE SIGNAL ;
    - _60019_ ( u_link2.u_out.rd_req_len_reg\[0\] QN ) ( u_link2_clamp.g_bit\[379\].u_and A )
      ( u_link2.u_out.rd_req_len_reg\[0\] D ) + USE SIGNAL ;
    - _60020_ ( u_link2.u_out.rd_req_addr_reg\[0\] QN ) ( u_link2_clamp.g_bit\[383\].u_and A )
      ( u_link2.u_out.rd_req_addr_reg\[0\] D ) + USE SIGNAL ;
    - _60021_ ( u_link2.u_out.rd_req_valid_reg QN ) ( u_link2_clamp.g_bit\[426\].u_and A )
      ( u_link2.u_out.rd_req_valid_reg D ) + USE SIGNAL ;
    - _60022_ ( u_link2.u_out.rx_req_credit_reg\[0\] QN ) ( u_link2_clamp.g_bit\[427\].u_and A )
      ( u_link2.u_out.rx_req_credit_reg\[0\] D ) + USE SIGNAL ;
    - u_link2_clamp.pass\[7\] ( u_power_ctrl._427_ Y ) ( u_link2_clamp.g_bit\[428\].u_and B )
      ( u_link2_clamp.g_bit\[443\].u_and B )
      ( u_link2_clamp.g_bit\[448\].u_and B ) ( u_link2_clamp.g_bit\[464\].u_and B )
      ( u_link2_clamp.g_bit\[470\].u_and B ) ( u_link2_clamp.g_bit\[471\].u_and B )
      ( u_link2_clamp.g_bit\[476\].u_and B ) ( u_link2_clamp.g_bit\[482\].u_and B )
      ( u_link2_clamp.g_bit\[483\].u_and B ) ( u_link2_clamp.g_bit\[484\].u_and B )
      ( u_link2_clamp.g_bit\[485\].u_and B ) + USE SIGNAL ;
    - _60023_ ( u_link2.u_out.rx_req_credit_reg\[1\] QN ) ( u_link2_clamp.g_bit\[428\].u_and A )
      ( u_link2.u_out.rx_req_credit_reg\[1\] D ) + USE SIGNAL ;
    - _60024_ ( u_link2.u_out.rx_req_words_reg\[0\] QN ) ( u_link2_clamp.g_bit\[443\].u_and A )
      ( u_link2.u_out.rx_req_words_reg\[0\] D ) + USE SIGNAL ;
    - _60025_ ( u_link2.u_out.rx_req_seq_reg\[0\] QN ) ( u_link2_clamp.g_bit\[448\].u_and A )
      ( u_link2.u_out.rx_req_seq_reg\[0\] D ) + USE SIGNAL ;
    - _60026_ ( u_link2.u_out.rx_req_cport_reg\[0\] QN ) ( u_link2_clamp.g_bit\[464\].u_and A )
      ( u_link2.u_out.rx_req_cport_reg\[0\] D ) + USE SIGNAL ;
    - _60027_ ( u_link2.u_out.rx_req_valid_reg QN ) ( u_link2_clamp.g_bit\[470\].u_and A )
      ( u_link2.u_out.rx_req_valid_reg D ) + USE SIGNAL ;
    - _60028_ ( u_link2.u_out.tx_req_words_reg\[0\] QN ) ( u_link2_clamp.g_bit\[471\].u_and A )
      ( u_link2.u_out.tx_req_words_reg\[0\] D ) + USE SIGNAL ;
    - _60029_ ( u_link2.u_out.tx_req_cport_reg\[0\] QN ) ( u_link2_clamp.g_bit\[476\].u_and A )
      ( u_link2.u_out.tx_req_cport_reg\[0\] D ) + USE SIGNAL ;
    - _60030_ ( u_link2.u_out.tx_req_hold_credit_reg QN ) ( u_link2_clamp.g_bit\[482\].u_and A )
      ( u_link2.u_out.tx_req_hold_credit_reg D ) + USE SIGNAL ;
    - _60031_ ( u_link2.u_out.tx_req_credit_only_reg QN ) ( u_link2_clamp.g_bit\[483\].u_and A )
      ( u_link2.u_out.tx_req_credit_only_reg D ) + USE SIGNAL ;
    - _60032_ ( u_link2.u_out.tx_req_valid_reg QN ) ( u_link2_clamp.g_bit\[484\].u_and A )
      ( u_link2.u_out.tx_req_valid_reg D ) + USE SIGNAL ;
    - _60033_ ( u_link2.u_out.queue_free_reg\[0\] QN ) ( u_link2_clamp.g_bit\[485\].u_and A )
      ( u_link2.u_out.queue_free_reg\[0\] D ) + USE SIGNAL ;
    - link2_tx_data[0] ( PIN link2_tx_data[0] ) ( u_link2.u_tx.data_reg QN ) ( u_link2.u_tx.data_reg D ) + USE SIGNAL ;
    - _60034_ ( u_link3.u_out.truncated_reg QN ) ( u_link3_clamp.g_bit\[2\].u_and A )
      ( u_link3.u_out.truncated_reg D ) + USE SIGNAL ;
    - _60035_ ( u_link3.u_out.credit_error_reg QN ) ( u_link3_clamp.g_bit\[3\].u_and A )
      ( u_link3.u_out.credit_error_reg D ) + USE SIGNAL ;
    - _60036_ ( u_link3.u_out.seq_error_reg QN ) ( u_link3_clamp.g_bit\[4\].u_and A )
      ( u_link3.u_out.seq_error_reg D ) + USE SIGNAL ;
    - _60037_ ( u_link3.u_out.rx_idle_reg QN ) ( u_link3_clamp.g_bit\[5\].u_and A ) ( u_link3.u_out.rx_idle_reg D ) + USE SIGNAL ;
    - _60038_ ( u_link3.u_out.tx_idle_reg QN ) ( u_link3_clamp.g_bit\[6\].u_and A ) ( u_link3.u_out.tx_idle_reg D ) + USE SIGNAL ;
    - _60039_ ( u_link3.u_out.evt_data_reg\[0\] QN ) ( u_link3_clamp.g_bit\[7\].u_and A )
      ( u_link3.u_out.evt_data_reg\[0\] D ) + USE SIGNAL ;
    - _60040_ ( u_link3.u_out.evt_valid_reg QN ) ( u_link3_clamp.g_bit\[39\].u_and A )
      ( u_link3.u_out.evt_valid_reg D ) + USE SIGNAL ;
    - _60041_ ( u_link3.u_out.wr_buffer_end_reg QN ) ( u_link3_clamp.g_bit\[40\].u_and A )
      ( u_link3.u_out.wr_buffer_end_reg D ) + USE SIGNAL ;
    - _60042_ ( u_link3.u_out.wr_cport_reg\[0\] QN ) ( u_link3_clamp.g_bit\[41\].u_and A )
      ( u_link3.u_out.wr_cport_reg\[0\] D ) + USE SIGNAL ;
    - _60043_ ( u_link3.u_out.wr_strb_reg\[0\] QN ) ( u_link3_clamp.g_bit\[47\].u_and A )
      ( u_link3.u_out.wr_strb_reg\[0\] D ) + USE SIGNAL ;
    - u_link3_clamp.pass\[1\] ( u_power_ctrl._431_ Y ) ( u_link3_clamp.g_bit\[62\].u_and B )
      ( u_link3_clamp.g_bit\[79\].u_and B ) + USE SIGNAL ;
    - _60044_ ( u_link3.u_out.wr_strb_reg\[15\] QN ) ( u_link3_clamp.g_bit\[62\].u_and A )
      ( u_link3.u_out.wr_strb_reg\[15\] D ) + USE SIGNAL ;
    - _60045_ ( u_link3.u_out.wr_data_reg\[0\] QN ) ( u_link3_clamp.g_bit\[79\].u_and A )
      ( u_link3.u_out.wr_data_reg\[0\] D ) + USE SIGNAL ;
    - u_link3_clamp.pass\[2\] ( u_power_ctrl._432_ Y ) ( u_link3_clamp.g_bit\[123\].u_and B ) + USE SIGNAL ;
    - _60046_ ( u_link3.u_out.wr_data_reg\[44\] QN ) ( u_link3_clamp.g_bit\[123\].u_and A )
      ( u_link3.u_out.wr_data_reg\[44\] D ) + USE SIGNAL ;
    - u_link3_clamp.pass\[3\] ( u_power_ctrl._433_ Y ) ( u_link3_clamp.g_bit\[184\].u_and B ) + USE SIGNAL ;
    - _60047_ ( u_link3.u_out.wr_data_reg\[105\] QN ) ( u_link3_clamp.g_bit\[184\].u_and A )
      ( u_link3.u_out.wr_data_reg\[105\] D ) + USE SIGNAL ;
    - u_link3_clamp.pass\[4\] ( u_power_ctrl._434_ Y ) ( u_link3_clamp.g_bit\[245\].u_and B ) + USE SIGNAL ;
    - _60048_ ( u_link3.u_out.wr_data_reg\[166\] QN ) ( u_link3_clamp.g_bit\[245\].u_and A )
      ( u_link3.u_out.wr_data_reg\[166\] D ) + USE SIGNAL ;
    - u_link3_clamp.pass\[5\] ( u_power_ctrl._435_ Y ) ( u_link3_clamp.g_bit\[306\].u_and B )
      ( u_link3_clamp.g_bit\[335\].u_and B ) + USE SIGNAL ;
    - _60049_ ( u_link3.u_out.wr_data_reg\[227\] QN ) ( u_link3_clamp.g_bit\[306\].u_and A )
      ( u_link3.u_out.wr_data_reg\[227\] D ) + USE SIGNAL ;
    - _60050_ ( u_link3.u_out.wr_addr_reg\[0\] QN ) ( u_link3_clamp.g_bit\[335\].u_and A )
      ( u_link3.u_out.wr_addr_reg\[0\] D ) + USE SIGNAL ;
    - u_link3_clamp.pass\[6\] ( u_power_ctrl._436_ Y ) ( u_link3_clamp.g_bit\[367\].u_and B )
      ( u_link3_clamp.g_bit\[378\].u_and B )
      ( u_link3_clamp.g_bit\[379\].u_and B ) ( u_link3_clamp.g_bit\[383\].u_and B )
      ( u_link3_clamp.g_bit\[426\].u_and B ) ( u_link3_clamp.g_bit\[427\].u_and B ) + USE SIGNAL ;
    - _60051_ ( u_link3.u_out.wr_addr_reg\[32\] QN ) ( u_link3_clamp.g_bit\[367\].u_and A )
      ( u_link3.u_out.wr_addr_reg\[32\] D ) + USE SIGNAL ;
    - _60052_ ( u_link3.u_out.wr_valid_reg QN ) ( u_link3_clamp.g_bit\[378\].u_and A )
      ( u_link3.u_out.wr_valid_reg D ) + USE SIGNAL ;
    - _60053_ ( u_link3.u_out.rd_req_len_reg\[0\] QN ) ( u_link3_clamp.g_bit\[379\].u_and A )
      ( u_link3.u_out.rd_req_len_reg\[0\] D ) + USE SIGNAL ;
    - _60054_ ( u_link3.u_out.rd_req_addr_reg\[0\] QN ) ( u_link3_clamp.g_bit\[383\].u_and A )
      ( u_link3.u_out.rd_req_addr_reg\[0\] D ) + USE SIGNAL ;
    - _60055_ ( u_link3.u_out.rd_req_valid_reg QN ) ( u_link3_clamp.g_bit\[426\].u_and A )
      ( u_link3.u_out.rd_req_valid_reg D ) + USE SIGNAL ;
    - _60056_ ( u_link3.u_out.rx_req_credit_reg\[0\] QN ) ( u_link3_clamp.g_bit\[427\].u_and A )
      ( u_link3.u_out.rx_req_credit_reg\[0\] D ) + USE SIGNAL ;
    - u_link3_clamp.pass\[7\] ( u_power_ctrl._437_ Y ) ( u_link3_clamp.g_bit\[428\].u_and B )
      ( u_link3_clamp.g_bit\[443\].u_and B )
      ( u_link3_clamp.g_bit\[448\].u_and B ) ( u_link3_clamp.g_bit\[464\].u_and B )
      ( u_link3_clamp.g_bit\[470\].u_and B ) ( u_link3_clamp.g_bit\[471\].u_and B )
      ( u_link3_clamp.g_bit\[476\].u_and B ) ( u_link3_clamp.g_bit\[482\].u_and B )
      ( u_link3_clamp.g_bit\[483\].u_and B ) ( u_link3_clamp.g_bit\[484\].u_and B )
      ( u_link3_clamp.g_bit\[485\].u_and B ) + USE SIGNAL ;
    - _60057_ ( u_link3.u_out.rx_req_credit_reg\[1\] QN ) ( u_link3_clamp.g_bit\[428\].u_and A )
      ( u_link3.u_out.rx_req_credit_reg\[1\] D ) + USE SIGNAL ;
    - _60058_ ( u_link3.u_out.rx_req_words_reg\[0\] QN ) ( u_link3_clamp.g_bit\[443\].u_and A )
      ( u_link3.u_out.rx_req_words_reg\[0\] D ) + USE SIGNAL ;
    - _60059_ ( u_link3.u_out.rx_req_seq_reg\[0\] QN ) ( u_link3_clamp.g_bit\[448\].u_and A )
      ( u_link3.u_out.rx_req_seq_reg\[0\] D ) + USE SIGNAL ;
    - _60060_ ( u_link3.u_out.rx_req_cport_reg\[0\] QN ) ( u_link3_clamp.g_bit\[464\].u_and A )
      ( u_link3.u_out.rx_req_cport_reg\[0\] D ) + USE SIGNAL ;
    - _60061_ ( u_link3.u_out.rx_req_valid_reg QN ) ( u_link3_clamp.g_bit\[470\].u_and A )
      ( u_link3.u_out.rx_req_valid_reg D ) + USE SIGNAL ;
    - _60062_ ( u_link3.u_out.tx_req_words_reg\[0\] QN ) ( u_link3_clamp.g_bit\[471\].u_and A )
      ( u_link3.u_out.tx_req_words_reg\[0\] D ) + USE SIGNAL ;
    - _60063_ ( u_link3.u_out.tx_req_cport_reg\[0\] QN ) ( u_link3_clamp.g_bit\[476\].u_and A )
      ( u_link3.u_out.tx_req_cport_reg\[0\] D ) + USE SIGNAL ;
    - _60064_ ( u_link3.u_out.tx_req_hold_credit_reg QN ) ( u_link3_clamp.g_bit\[482\].u_and A )
      ( u_link3.u_out.tx_req_hold_credit_reg D ) + USE SIGNAL ;
    - _60065_ ( u_link3.u_out.tx_req_credit_only_reg QN ) ( u_link3_clamp.g_bit\[483\].u_and A )
      ( u_link3.u_out.tx_req_credit_only_reg D ) + USE SIGNAL ;
    - _60066_ ( u_link3.u_out.tx_req_valid_reg QN ) ( u_link3_clamp.g_bit\[484\].u_and A )
      ( u_link3.u_out.tx_req_valid_reg D ) + USE SIGNAL ;
    - _60067_ ( u_link3.u_out.queue_free_reg\[0\] QN ) ( u_link3_clamp.g_bit\[485\].u_and A )
      ( u_link3.u_out.queue_free_reg\[0\] D ) + USE SIGNAL ;
    - link3_tx_data[0] ( PIN link3_tx_data[0] ) ( u_link3.u_tx.data_reg QN ) ( u_link3.u_tx.data_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
