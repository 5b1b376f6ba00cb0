namespace eval ::so {}
set ::so::net "VDD_SW"
set ::so::volts "0.7"
set ::so::watts [list "u_link2.segment_reg" "0.0004" "u_link2.window\[1\]_reg" "0.0003"]
