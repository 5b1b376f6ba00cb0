namespace eval ::so {}
set ::so::net "VDD"
set ::so::volts "0.7"
set ::so::watts [list "u_unit.port_reg" "0.0014" "u_unit.tap\[0\]_reg" "7e-04"]
