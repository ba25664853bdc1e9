set corner $::env(CORNER)
if { $corner ni { slow typ fast } } {
  error "CORNER must be slow, typ or fast, not $corner"
}
set mode $::env(MODE)
if { $mode ni { func shift } } {
  error "MODE must be func or shift, not $mode"
}
set database $::env(ODB)
set spef [expr { [info exists ::env(SPEF)] ? $::env(SPEF) : "" }]
if { $database eq "" } {
  error "ODB names no database"
}
foreach file [concat $database $spef] {
  if { ![file exists $file] } {
    error "$file does not exist"
  }
}

# LIBRARIES
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $database

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type in { CORE_SPACER CORE_WELLTAP } || [string match ENDCAP* $type] } {
    continue
  }
  if { [sta::find_liberty_cell [$master getName]] eq "NULL" } {
    error "[$master getName] ([$inst getName]) has no $corner Liberty view"
  }
}

# PARASITICS
# They are loaded again after the constraints, because the port loads that
# the SDC sets are timed wrongly against parasitics read before them.
proc load_parasitics { spef } {
  if { $spef ne "" } {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
}

if { $spef eq "" } {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set parasitics "estimated wire RC from placement (no SPEF given)"
} else {
  set parasitics "read from [file tail $spef]"
}
load_parasitics $spef
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/$mode.sdc
set_propagated_clock [all_clocks]
load_parasitics $spef

# SPEF ANNOTATION
# A driver that has no net, such as a dummy clock load, carries no
# parasitics and is left out.
if { $spef ne "" } {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  set counted 0
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count] } {
      incr counted
    } elseif { [regexp {^\s+(\S+)$} $line -> pin_name] } {
      set pin [sta::find_pin $pin_name]
      if { $pin eq "NULL" } {
        error "annotation report names $pin_name, which is no pin"
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if { $db_pin eq "NULL" || [$db_pin getNet] ne "NULL" } {
        lappend unannotated $pin_name
      }
    } elseif { [string trim $line] ne "" } {
      error "could not read this line of the annotation report: $line"
    }
  }
  if { $counted != 2 } {
    error "could not read the parasitic annotation report:\n$annotation"
  }
  if { [llength $unannotated] > 0 } {
    error "$spef leaves [llength $unannotated] connected drivers without full parasitics, such as [lindex $unannotated 0]"
  }
}

# CLOCK TREE
foreach clock [all_clocks] {
  set clock_nets {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set clock_nets [$net getName] $net
  }
  set buffered 0
  foreach net [dict values $clock_nets] {
    foreach iterm [$net getITerms] {
      set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
      if { [$iterm isOutputSignal] && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]) } {
        incr buffered
      }
    }
  }
  if { $buffered == 0 } {
    error "no clock tree: no register of [get_name $clock] is driven by a clock buffer in [file tail $database]"
  }
}

# SINK LATENCIES
# The latency of a sink is the late arrival of the rising clock edge at its
# clock pin, from the clock port, with the SDC's derates. Insertion is the
# largest latency of a clock's flops and skew the largest less the smallest.
set unclocked [dict create]
foreach pin [all_registers -clock_pins] {
  dict set unclocked [get_full_name $pin] 1
}
set flops {}
set rams {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set rise_time [$clock time rise]
  dict set flops $name {}
  dict set rams $name {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set pin_name [get_full_name $pin]
    dict unset unclocked $pin_name
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      error "$name has no arrival at $pin_name"
    }
    if { [get_property $pin arrival_max_fall] < $arrival } {
      error "$name reaches $pin_name inverted"
    }
    set latency [expr { $arrival - $rise_time }]
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      dict lappend rams $name [list $latency $pin_name]
    } else {
      dict lappend flops $name [list $latency $pin_name]
    }
  }
  if { [llength [dict get $flops $name]] == 0 } {
    error "$name reaches no flop in mode $mode"
  }
}
if { [dict size $unclocked] > 0 } {
  error "[dict size $unclocked] registers get no clock in mode $mode, such as [lindex [dict keys $unclocked] 0]"
}

# REPORT
puts "database      [file tail $database]"
puts "corner        $corner"
puts "mode          $mode"
puts "parasitics    $parasitics"
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    incr spares
  }
}
puts "spare cells   $spares (spare_*, no part of any tree)"
if { $corner eq "fast" } {
  puts "note          the kit's fast RAM views are characterized at -55 C, so RAM figures are estimates"
}
puts ""
puts [format "%-10s %-6s %6s %9s %9s %9s   %s" clock sinks count "min ns" "max ns" "skew ns" "earliest / latest sink"]
set skew_limit 0.6
set insertion_limit 2.7
set verdicts {}
foreach clock [lsort [dict keys $flops]] {
  set sorted [lsort -real -index 0 [dict get $flops $clock]]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  set skew [expr { $late - $early }]
  puts [format "%-10s %-6s %6d %9.3f %9.3f %9.3f   %s / %s" $clock flops [llength $sorted] $early $late $skew \
    $early_pin $late_pin]

  set ram_sinks [lsort -real -index 0 [dict get $rams $clock]]
  if { [llength $ram_sinks] > 0 } {
    lassign [lindex $ram_sinks 0] ram_early ram_early_pin
    lassign [lindex $ram_sinks end] ram_late ram_late_pin
    puts [format "%-10s %-6s %6d %9.3f %9.3f %9.3f   %s / %s" "" RAMs [llength $ram_sinks] $ram_early $ram_late \
      [expr { $ram_late - $ram_early }] $ram_early_pin $ram_late_pin]
    puts [format "%-10s %-6s %6d %9.3f %9.3f %9.3f" "" both [expr { [llength $sorted] + [llength $ram_sinks] }] \
      [expr { min($early, $ram_early) }] [expr { max($late, $ram_late) }] \
      [expr { max($late, $ram_late) - min($early, $ram_early) }]]
  }

  # RAM clock pins are sinks of the clock too, so the verdict takes every sink.
  set first $early
  set last $late
  if { [llength $ram_sinks] > 0 } {
    set first [expr { min($early, $ram_early) }]
    set last [expr { max($late, $ram_late) }]
  }
  lappend verdicts [list $clock skew [expr { $last - $first }] $skew_limit] [list $clock insertion $last $insertion_limit]
}
puts ""

# TREE BY LEVEL
# Every stage from each clock port is listed by level. The arrival is the
# latest one at a stage output of the level, less the clock's rise time, and
# an inverted stage output is timed on its falling edge.
source [file dirname [info script]]/power/clock_tree.tcl
set gate_cells [clock_gate_cells $::env([string toupper $corner]_LIB_FILES)]
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}
puts "tree by level"
puts [format "%-10s %-14s %6s %8s %8s %10s   %s" clock level cells fanout max "latest ns" types]
foreach name [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set clock [sta::find_clock $name]
  set rise_time [$clock time rise]
  set levels [dict create]
  set last_segment 0
  foreach source [get_property $clock sources] {
    foreach stage [clock_tree_stages [get_full_name $source] $clock_pins $gate_cells] {
      lassign $stage segment level stage_name cell_name kind fanout net output_pin inverted
      set arrival ""
      if { $output_pin ne "" } {
        set pin [sta::find_pin $stage_name/$output_pin]
        set arrival [get_property $pin [expr { $inverted ? "arrival_max_fall" : "arrival_max_rise" }]]
      }
      if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
        set arrival ""
      } else {
        set arrival [expr { $arrival - $rise_time }]
      }
      if { $kind eq "dummy load" } {
        set key [list 1000 dummy]
      } else {
        set key [expr { $kind eq "clock mux" ? [list $segment mux] : [list $segment $level] }]
        set last_segment [expr { max($last_segment, $segment) }]
      }
      dict lappend levels $key [list $cell_name $fanout $arrival]
    }
  }
  if { [dict size $levels] == 0 } {
    error "$name has no clock tree stage"
  }
  set ordered [lsort -command {apply {{a b} {
    lassign $a left_segment left_level
    lassign $b right_segment right_level
    if { $left_segment != $right_segment } {
      return [expr { $left_segment < $right_segment ? -1 : 1 }]
    }
    if { $left_level in { mux dummy } || $right_level in { mux dummy } } {
      return [expr { $left_level eq "mux" ? -1 : 1 }]
    }
    return [expr { $left_level < $right_level ? -1 : ($left_level > $right_level ? 1 : 0) }]
  }}} [dict keys $levels]]
  foreach key $ordered {
    lassign $key segment level
    set members [dict get $levels $key]
    set types [dict create]
    set fanout_sum 0
    set fanout_max 0
    set latest ""
    foreach member $members {
      lassign $member cell_name fanout arrival
      dict incr types [string map {sg13g2_ ""} $cell_name]
      incr fanout_sum $fanout
      set fanout_max [expr { max($fanout_max, $fanout) }]
      if { $arrival ne "" && ($latest eq "" || $arrival > $latest) } {
        set latest $arrival
      }
    }
    if { $level eq "dummy" } {
      set level "dummy loads"
    } elseif { $level ne "mux" && $segment < $last_segment } {
      set level "$level before mux"
    }
    set latest_text untimed
    if { $latest ne "" } {
      set latest_text [format "%.3f" $latest]
    }
    puts [format "%-10s %-14s %6d %8.1f %8d %10s   %s" $name $level [llength $members] \
      [expr { double($fanout_sum) / [llength $members] }] $fanout_max $latest_text \
      [join [lmap {type count} $types { string cat "$count $type" }] ", "]]
  }
}
puts ""

set failed 0
foreach verdict $verdicts {
  lassign $verdict clock figure value limit
  if { $value < $limit } {
    puts [format "PASS %s %s at %s, %s: %.3f ns (limit %.1f ns)" $clock $figure $corner $mode $value $limit]
  } else {
    puts [format "FAIL %s %s at %s, %s: %.3f ns (limit %.1f ns)" $clock $figure $corner $mode $value $limit]
    set failed 1
  }
}
if { $failed } {
  exit 1
}
