VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brayer_te ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
COMPONENTS 15 ;
    - u_link0.u_window.u_window_even.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) N ;
    - u_ctx_engine.state_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 30000 2160 ) N ;
    - u_ctx_engine._101_ AND2x2_ASAP7_75t_SL + PLACED ( 32000 2160 ) N ;
    - u_ctx_engine._102_ INVx1_ASAP7_75t_SL + PLACED ( 33000 2160 ) N ;
    - u_link0.u_tx.state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 2430 ) FS ;
    - u_link0.u_tx._201_ AND2x2_ASAP7_75t_R + PLACED ( 32000 2430 ) FS ;
    - u_link0.u_tx._202_ BUFx2_ASAP7_75t_L + PLACED ( 33000 2430 ) FS ;
    - u_link0.u_tx._203_ INVx1_ASAP7_75t_L + PLACED ( 34000 2430 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 29000 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 29000 2430 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 36000 2160 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 36000 2430 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 35000 2160 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 35000 2430 ) FS ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 35500 2160 ) N ;
END COMPONENTS
END DESIGN
