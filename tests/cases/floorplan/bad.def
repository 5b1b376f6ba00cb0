VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brayer_te ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 100000 ) ;
REGIONS 1 ;
    - strip ( 120000 2160 ) ( 147840 97840 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 8 ;
    - u_link0.u_window.u_window_even.u_macro fakeram_256x64 + FIXED ( 10000 2160 ) N ;
    - u_link2.u_window.u_window_even.u_macro fakeram_256x64 + FIXED ( 90000 2160 ) FN ;
    - u_ctx_engine.g_bank\[0\].u_bank.u_ram_a.u_macro fakeregfile_128x64 + FIXED ( 40000 50000 ) R90 ;
    - u_link0.u_tx.state_reg SDFHx1_ASAP7_75t_L + PLACED ( 30000 10000 ) N ;
    - u_link0.u_rx.state_reg SDFHx1_ASAP7_75t_L + PLACED ( 32000 12000 ) N ;
    - u_link2.u_tx.state_reg SDFHx1_ASAP7_75t_L + PLACED ( 125000 10000 ) N ;
    - u_ctx_engine.valid_reg SDFHx1_ASAP7_75t_L + PLACED ( 50000 60000 ) N ;
    - u_wq_ingress.head_reg SDFHx1_ASAP7_75t_L + PLACED ( 60000 90000 ) N ;
END COMPONENTS
PINS 6 ;
    - link0_rx_valid + NET link0_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 99958 ) N ;
    - link2_tx_valid + NET link2_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 130000 99958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60000 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 149958 60000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 6000 2160 ) ( 9000 44160 ) ;
END BLOCKAGES
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_link0.u_tx.state_reg SI ) + USE SIGNAL ;
    - chain_0_1 ( u_link0.u_tx.state_reg QN ) ( u_link2.u_tx.state_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_link0.u_rx.state_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
