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
# Each clock gate moves to the centroid of the clock pins that it drives,
# so that the tree below it is built from the middle of its registers and
# the gate takes the place of a tree level. The tree step's legalization
# puts it on a site.
set gates 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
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
  incr gates
}
utl::info FLW 938 "$gates clock gates at the centroid of their sinks"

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
