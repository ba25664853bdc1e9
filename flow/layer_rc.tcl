# WIRE PARASITICS BY CORNER
# Sign-off extracts the slow corner with maximum RC and the fast corner with
# minimum RC, about 11% above and below nominal. The platform's layer values
# are nominal, so each repair saw slow paths too fast: in run full-2 the
# solver's operand select passed the flow by 0.14 ns and missed sign-off by
# 0.88 ns. Here the platform's values are read and set for each corner
# scaled by that factor, so that estimates before routing carry the same
# spread. A session with one unnamed corner gets the nominal values.
set rc_scale [dict create slow 1.11 fast 0.89]
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $rc_file

set rc_corners {}
foreach name [sta::scenes] {
  if { [dict exists $rc_scale $name] } {
    lappend rc_corners $name
  }
}
set rc_stream [open $rc_file]
set rc_lines [split [read $rc_stream] "\n"]
close $rc_stream
foreach corner $rc_corners {
  set scale [dict get $rc_scale $corner]
  set count 0
  foreach line $rc_lines {
    if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command args] } {
      continue
    }
    set scaled {}
    set scale_next 0
    foreach word $args {
      if { $scale_next } {
        set word [expr { $word * $scale }]
      }
      set scale_next [expr { $word in { -resistance -capacitance } }]
      lappend scaled $word
    }
    $command -corner $corner {*}$scaled
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 970 "No layer values read from $rc_file"
  }
  utl::info FLW 971 "Wire parasitics at corner $corner: $count settings scaled by $scale"
}
