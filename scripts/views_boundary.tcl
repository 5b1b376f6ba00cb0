# worst setup requirement of an input and worst clock-to-output of an output, both against the
# rising edge of a clock at its port, in ps: the requirement is the period less the earliest
# required time at the input, the clock-to-output the latest arrival at the output. The
# database and the timing model are measured alike, with propagated clocks
proc boundary_arcs {clock} {
  set period [[sta::find_clock $clock] period]
  set clock_ports {}
  foreach other [get_clocks *] {
    foreach source [get_property $other sources] { lappend clock_ports [get_full_name $source] }
  }
  sta::find_requireds
  set setup [list -1e9 none]
  set output [list -1e9 none]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set pin [sta::get_port_pin $port]
    if {[sta::pin_case_logic_value $pin] in {0 1}} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    set unread [expr {$direction eq "input" && ![$edges has_next]}]
    $edges finish
    if {$unread} continue
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> launch] || $launch ne $clock} continue
        if {$direction eq "input" && [$path required] < 1.0} {
          set arc [expr {($period - [$path required]) * 1e12}]
          if {$arc > [lindex $setup 0]} { set setup [list $arc $name] }
        }
        if {$direction eq "output"} {
          set arc [expr {[$path arrival] * 1e12}]
          if {$arc > [lindex $output 0]} { set output [list $arc $name] }
        }
      }
      $paths finish
    }
  }
  return [list {*}$setup {*}$output]
}
