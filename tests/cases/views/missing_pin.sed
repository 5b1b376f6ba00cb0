# the block's abstract without the pin link0_rx_valid
/^  PIN link0_rx_valid$/,/^  END link0_rx_valid$/d
