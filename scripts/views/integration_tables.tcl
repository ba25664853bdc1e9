source $::env(FLOW_DIR)/outline.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The outline procedures look up the flow's PLACE_SITE, which this session
# does not have, so it is taken from the rows.
set ::env(PLACE_SITE) [[[lindex [$block getRows] 0] getSite] getName]
set die [$block getDieArea]
lassign [notch_box] notch_x notch_y

proc microns { value } {
  return [format %.2f [expr { double($value) / $::dbu }]]
}

proc table { header rows } {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr { max([lindex $widths $i], [string length $cell]) }]
      incr i
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if { $row eq {} } {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells " "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

set channel [open $::env(OUTPUT) w]
puts $channel "Box [microns [$die dx]] x [microns [$die dy]] um, notch from x = [microns $notch_x] um and y = [microns $notch_y] um\
  ([microns [expr { [$die xMax] - $notch_x }]] x [microns [expr { [$die yMax] - $notch_y }]] um).\n"

# PINS BY EDGE
# A run is a group of pins on one edge and layer at one pitch, in the
# order in which they are placed along the edge. Pins are snapped to tracks,
# so a step may differ from the run's first one by up to a track (0.6 um).
set placed {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  if { [llength [$bterm getBPins]] != 1 || [llength $boxes] != 1 } {
    error "[$bterm getName] has more than one pin shape"
  }
  set box [lindex $boxes 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { [$box xMin] == [$die xMin] } {
    set edge left
    set along $y
  } elseif { [$box yMin] == [$die yMin] } {
    set edge bottom
    set along $x
  } elseif { [$box xMax] == $notch_x } {
    set edge "notch, upright"
    set along $y
  } elseif { [$box yMax] == $notch_y } {
    set edge "notch, level"
    set along $x
  } else {
    error "[$bterm getName] is on no edge of the L"
  }
  lappend placed [list $edge $along [[$box getTechLayer] getName] $x $y [$bterm getName]]
}

# Successive bits of a bus are written as one range, as in gate_data[0:17].
proc compact { names } {
  set groups {}
  foreach name $names {
    if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && [llength $groups] > 0 } {
      lassign [lindex $groups end] last_bus first last
      if { $last_bus eq $bus && $bit == $last + 1 } {
        lset groups end [list $bus $first $bit]
        continue
      }
    }
    if { [regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] } {
      lappend groups [list $bus $bit $bit]
    } else {
      lappend groups [list $name]
    }
  }
  set text {}
  foreach group $groups {
    lassign $group bus first last
    if { [llength $group] == 1 } {
      lappend text $bus
    } elseif { $first == $last } {
      lappend text "$bus\[$first\]"
    } else {
      lappend text "$bus\[$first:$last\]"
    }
  }
  return [join $text ", "]
}

set rows {}
set run {}
proc close_run { } {
  upvar run run rows rows
  if { [llength $run] == 0 } {
    return
  }
  lassign [lindex $run 0] edge along layer x y
  lassign [lindex $run end] last_edge last_along last_layer last_x last_y
  set names [compact [lmap pin $run { lindex $pin 5 }]]
  set pitch ""
  if { [llength $run] > 1 } {
    set pitch [microns [expr { double($last_along - $along) / ([llength $run] - 1) }]]
  }
  set xs [microns $x]
  if { $x != $last_x } {
    append xs " to [microns $last_x]"
  }
  set ys [microns $y]
  if { $y != $last_y } {
    append ys " to [microns $last_y]"
  }
  lappend rows [list $edge $layer $names [llength $run] $xs $ys $pitch]
  set run {}
}
set ordered [lsort -command {apply {{a b} {
  set by_edge [string compare [lindex $a 0] [lindex $b 0]]
  expr { $by_edge != 0 ? $by_edge : [lindex $a 1] - [lindex $b 1] }
}}} $placed]
foreach pin $ordered {
  if { [llength $run] > 0 } {
    lassign [lindex $run end] edge along layer
    set step [expr { [lindex $pin 1] - $along }]
    set pitch [expr { [llength $run] > 1 ? [lindex $run 1 1] - [lindex $run 0 1] : $step }]
    if { [lindex $pin 0] ne $edge || [lindex $pin 2] ne $layer || abs($step - $pitch) > 0.6 * $::dbu } {
      close_run
    }
  }
  lappend run $pin
}
close_run
puts $channel [table { edge layer pins count "x (um)" "y (um)" "pitch (um)" } $rows]
puts $channel ""

# SUPPLY STRAPS
set rows {}
foreach name { VDD VSS } {
  set bterm [$block findBTerm $name]
  set xs {}
  set widths {}
  set bottoms {}
  set tops {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      dict set widths [microns [$box getDX]] 1
      dict set layers [[$box getTechLayer] getName] 1
      lappend bottoms [$box yMin]
      lappend tops [$box yMax]
    }
  }
  set xs [lsort -integer -unique $xs]
  set pitches {}
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
    dict set pitches [microns [expr { $b - $a }]] 1
  }
  lappend rows [list $name [join [dict keys $layers] ", "] [llength $xs] [join [dict keys $widths] ", "] \
    [join [dict keys $pitches] ", "] [microns [lindex $xs 0]] [microns [lindex $xs end]] \
    "[microns [tcl::mathfunc::min {*}$bottoms]] to [microns [tcl::mathfunc::max {*}$tops]]"]
}
puts $channel [table { net layer straps "width (um)" "pitch (um)" "first x (um)" "last x (um)" "y (um)" } $rows]
puts $channel ""

# SCAN CHAINS
# Each chain is followed from its scan_in port through SCD and Q to its
# scan_out port. A flop's domain is the clock mux at the root of its tree.
proc clock_domain { inst } {
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver [$candidate getInst]
      }
    }
    if { $driver eq "" } {
      error "no driver on the clock net of [$inst getName]"
    }
    if { [regexp {^u_(\w+)_clock_mux\.} [$driver getName] -> domain] } {
      return $domain
    }
    set iterm ""
    foreach pin_name { A CLK } {
      if { [$driver findITerm $pin_name] ne "NULL" } {
        set iterm [$driver findITerm $pin_name]
        break
      }
    }
    if { $iterm eq "" } {
      error "cannot trace the clock of [$inst getName] through [$driver getName]"
    }
  }
  error "the clock of [$inst getName] has no mux within 64 stages"
}

# Port buffers and hold buffers on a link are followed without counting.
proc next_link { net output depth } {
  set buffers {}
  foreach iterm [$net getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if { $pin_name eq "SCD" } {
      return [list flop [$iterm getInst]]
    }
    if { $pin_name eq "A" && [regexp {_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]] } {
      lappend buffers [[[$iterm getInst] findITerm X] getNet]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $output } {
      return [list port $bterm]
    }
  }
  if { $depth < 8 } {
    foreach buffered $buffers {
      set found [next_link $buffered $output [expr { $depth + 1 }]]
      if { $found ne "" } {
        return $found
      }
    }
  }
  return ""
}

set rows {}
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set output "scan_out\[$chain\]"
  set length 0
  set domains {}
  while { 1 } {
    lassign [next_link $net $output 0] kind object
    if { $kind eq "port" } {
      break
    }
    if { $kind ne "flop" } {
      set loads [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
      error "chain $chain ends after $length flops on [$net getName] (loads $loads) without reaching $output"
    }
    dict set domains clk_[clock_domain $object] 1
    incr length
    set net [[$object findITerm Q] getNet]
  }
  lappend rows [list $chain [join [dict keys $domains] ", "] $length]
}
puts $channel [table { chain "clock domain" flops } $rows]
close $channel
