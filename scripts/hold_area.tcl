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
# Hold repair runs after clock tree synthesis, so a database without a tree
# would pass with no hold cells at all.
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

# CELL AREAS
# Standard-cell area leaves out macros, fill, decap, taps and end caps.
# Hold cells are the instances that repair_timing names hold<N>, and any
# other delay cell, which only hold repair has reason to place.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set hold_cells {}
set repair_count 0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] || $type in { CORE_SPACER CORE_WELLTAP } || [string match ENDCAP* $type] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match spare_* [$inst getName]] } {
    incr spare_count
    set spare_area [expr { $spare_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  incr cell_count
  set repaired [regexp {(^|/)hold[0-9]+$} [$inst getName]]
  if { $repaired || [string match sg13g2_dlygate* [$master getName]] } {
    dict set hold_cells [$inst getName] $area
    incr repair_count $repaired
  }
}
if { $cell_count == 0 } {
  error "[file tail $database] holds no standard cell"
}

# RAM INPUTS
# A hold cell counts here when its chain of hold cells ends on a macro pin.
proc feeds_macro { inst hold_cells } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if { ![$load isInputSignal] } {
        continue
      }
      if { [[$load_inst getMaster] isBlock] } {
        return 1
      }
      if { [dict exists $hold_cells [$load_inst getName]] && [feeds_macro $load_inst $hold_cells] } {
        return 1
      }
    }
  }
  return 0
}

# NEEDED IN THIS CORNER AND MODE
# A hold cell is needed when the worst hold slack through its output, less
# the delay that the cell itself adds, is negative for a rising or falling
# edge, so that taking it out alone would break hold here.
set hold_area 0.0
set ram_count 0
set ram_area 0.0
set needed_count 0
set needed_area 0.0
set needed_ram_area 0.0
set unknown 0
dict for {name area} $hold_cells {
  set inst [$block findInst $name]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
    if { [$iterm isInputSignal] } {
      set input $pin
    } elseif { [$iterm isOutputSignal] } {
      set output $pin
    }
  }
  if { $input eq "" || $output eq "" } {
    error "hold cell $name has no input or output pin in the timing graph"
  }
  set at_ram [feeds_macro $inst $hold_cells]
  set hold_area [expr { $hold_area + $area }]
  if { $at_ram } {
    incr ram_count
    set ram_area [expr { $ram_area + $area }]
  }

  set needed 0
  foreach edge { rise fall } {
    set slack [get_property $output slack_min_$edge]
    set arrival_out [get_property $output arrival_min_$edge]
    set arrival_in [get_property $input arrival_min_$edge]
    if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
      continue
    }
    if { ![string is double -strict $arrival_out] || ![string is double -strict $arrival_in]
      || abs($arrival_out) > 1e6 || abs($arrival_in) > 1e6 } {
      incr unknown
      continue
    }
    if { $slack < $arrival_out - $arrival_in } {
      set needed 1
    }
  }
  if { $needed } {
    incr needed_count
    set needed_area [expr { $needed_area + $area }]
    if { $at_ram } {
      set needed_ram_area [expr { $needed_ram_area + $area }]
    }
  }
}
if { $unknown > 0 } {
  error "$unknown hold-cell edges have a hold slack but no arrival at the cell"
}

set paths [find_timing_paths -path_delay min -group_path_count 1]
if { [llength $paths] == 0 } {
  error "no hold check was timed at $corner in mode $mode"
}
set worst_slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]

# REPORT
set hold_pct [expr { 100.0 * $hold_area / $cell_area }]
set needed_pct [expr { 100.0 * $needed_area / $cell_area }]
puts "database      [file tail $database]"
puts "corner        $corner"
puts "mode          $mode"
puts "parasitics    $parasitics"
if { $corner eq "fast" } {
  puts "note          the kit's fast RAM views are characterized at -55 C, so RAM hold figures are estimates"
}
puts ""
puts [format "%-40s %8s %12s %10s" "" cells "area um2" "% of std"]
puts [format "%-40s %8d %12.1f %10.2f" "standard cells" $cell_count $cell_area 100.0]
puts [format "%-40s %8d %12.1f" "spare cells (spare_*, left out)" $spare_count $spare_area]
puts [format "%-40s %8d %12.1f %10.2f" "hold cells, all" [dict size $hold_cells] $hold_area $hold_pct]
puts [format "%-40s %8d" "  named hold<N> by repair_timing" $repair_count]
puts [format "%-40s %8d" "  other delay cells" [expr { [dict size $hold_cells] - $repair_count }]]
puts [format "%-40s %8d %12.1f %10.2f" "  ending on a RAM pin" $ram_count $ram_area [expr { 100.0 * $ram_area / $cell_area }]]
puts [format "%-40s %8d %12.1f %10.2f" "hold cells needed at $corner, $mode" $needed_count $needed_area $needed_pct]
puts [format "%-40s %8s %12.1f %10.2f" "  ending on a RAM pin" "" $needed_ram_area [expr { 100.0 * $needed_ram_area / $cell_area }]]
puts [format "%-40s %8.3f ns" "worst hold slack at $corner, $mode" $worst_slack]
puts ""

set limit_pct 10.0
set failed 0
foreach { label pct } [list "hold cells, all corners and modes" $hold_pct "hold cells needed at $corner, $mode" $needed_pct] {
  if { $pct < $limit_pct } {
    puts [format "PASS %s: %.2f%% of standard-cell area (limit %.0f%%)" $label $pct $limit_pct]
  } else {
    puts [format "FAIL %s: %.2f%% of standard-cell area (limit %.0f%%)" $label $pct $limit_pct]
    set failed 1
  }
}
if { $failed } {
  exit 1
}
