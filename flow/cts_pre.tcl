# CORE CLOCK ROOT
# The clock mux of clk_core moves to the centroid of its sinks, so that the
# wire from the left edge pin to the mux is the trunk and the tree is built
# from the middle of the registers.
set block [ord::get_db_block]
set root [$block findInst u_core_clock_mux.u_mux]
if { $root eq "NULL" } {
  utl::error FLW 940 "Clock mux u_core_clock_mux.u_mux not found"
}
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [[[$root findITerm X] getNet] getITerms] {
  if { [$iterm isInputSignal] } {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr sinks
    }
  }
}
$root setLocation [expr { round($sum_x / $sinks) }] [expr { round($sum_y / $sinks) }]
utl::info FLW 941 "clk_core root at the centroid of $sinks sinks"

# CLOCK GATES
# The tree builder puts clock gates on a tree of their own beside the
# register tree and lines the two up with chains of delay buffers sized
# against the deepest gated tree, which left clk_core at 3.13 ns of
# insertion with 16 gates (run trial-8). Each gate moves to the centroid of
# the clock pins that it drives and its own clock pin leaves the tree, and
# the builder gets the mux outputs and the gated nets as separate trees.
# flow/gate_feed.tcl feeds the gates from the trunk after the tree is built.
set ::gate_clock_pins {}
set clock_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_mux2* $master] && [string match *_clock_mux.u_mux [$inst getName]] } {
    lappend clock_nets [[$inst findITerm X] getNet]
    continue
  }
  if { ![string match sg13g2_*lgcp* $master] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr sinks
      }
    }
  }
  if { $sinks == 0 } {
    utl::error FLW 939 "Clock gate [$inst getName] drives no placed clock pin"
  }
  $inst setLocation [expr { round($sum_x / $sinks) }] [expr { round($sum_y / $sinks) }]
  set pin [$inst findITerm CLK]
  lappend ::gate_clock_pins $pin [$pin getNet]
  $pin disconnect
  lappend clock_nets $gated
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -clk_nets [list [join [lmap net $clock_nets { $net getName }] " "]]]
utl::info FLW 938 "[expr { [llength $::gate_clock_pins] / 2 }] clock gates at the centroid of their sinks, held out of the tree"

# RAM CLOCK PINS
# The tree builder would put the RAMs on a macro tree of their own. Their
# clock pins leave its sinks here and join the register tree after it is built.
set ::ram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm A_CLK]
    lappend ::ram_clock_pins $pin [$pin getNet]
    $pin disconnect
  }
}
utl::info FLW 942 "[expr { [llength $::ram_clock_pins] / 2 }] RAM clock pins held out of the tree"
