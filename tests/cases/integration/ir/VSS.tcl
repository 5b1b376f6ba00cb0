namespace eval ::so {}
set ::so::net "VSS"
set ::so::volts "0.7"
set ::so::watts [list "u_unit.port_reg" "0.0014" "u_unit.tap\[0\]_reg" "7e-04" "u_link2.segment_reg" "0.0004" "u_link2.window\[1\]_reg" "0.0003"]
