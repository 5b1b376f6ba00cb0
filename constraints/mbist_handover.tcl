# Hand-over of the window macros between the links and MBIST. MBIST raises bist_enable once the
# links' reset has settled, two states ahead of its first access, and lowers it after its last
# compare has drained, with the links still in reset; so in the cycle after bist_enable changes
# no window macro is enabled, whichever side its input multiplexers select. The bench asserts
# that at every change of bist_enable in every run (the hand-over check in tb/brayer_te_tb.sv;
# +handover_fault is its bad case). The paths from the enable register into those macros'
# inputs therefore have two cycles for setup, and hold stays at the launching edge
set handover_from [get_cells u_mbist_ctrl.bist_enable_reg]
set handover_to [get_pins {u_link*.u_window.u_window_*.u_macro/ce_in u_link*.u_window.u_window_*.u_macro/we_in
  u_link*.u_window.u_window_*.u_macro/addr_in* u_link*.u_window.u_window_*.u_macro/wd_in*}]
set_multicycle_path -setup 2 -from $handover_from -to $handover_to
# the hold check of the two-cycle path stays at the edge that launches it
set_multicycle_path -hold 1 -from $handover_from -to $handover_to
