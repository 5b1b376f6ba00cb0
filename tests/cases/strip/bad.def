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
COMPONENTS 8 ;
    - u_link2.u_tx.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 5400 ) N ;
    - u_link2.u_rx.count_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 20000 5400 ) N ;
    - u_link3.u_tx.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 39500 8100 ) N ;
    - u_power_ctrl.state_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 10800 ) N ;
    - u_link0.u_tx.state_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 5400 ) N ;
    - u_link2_clamp.g_bit\[0\].u_and AND2x2_ASAP7_75t_R + PLACED ( 38000 5400 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 41000 5400 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 11000 5400 ) N ;
END COMPONENTS
SPECIALNETS 3 ;
    - VDD ( u_power_ctrl.state_reg VDD ) ( u_link0.u_tx.state_reg VDD ) ( u_link2_clamp.g_bit\[0\].u_and VDD ) ( TAP_1 VDD ) + USE POWER ;
    - VDD_SW ( u_link2.u_tx.state_reg VDD ) ( u_link2.u_rx.count_reg VDD ) ( u_link3.u_tx.state_reg VDD ) ( TAP_0 VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
