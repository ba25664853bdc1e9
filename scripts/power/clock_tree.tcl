# CLOCK GATE CELLS
# OpenSTA does not say which cells are integrated clock gates, so they are
# taken from the clock_gating_integrated_cell attribute of the Liberty text.
proc clock_gate_cells { lib_files } {
  set gates {}
  foreach lib $lib_files {
    set handle [open $lib]
    set cell ""
    while { [gets $handle line] >= 0 } {
      if { [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name] } {
        set cell $name
      } elseif { [string match "*clock_gating_integrated_cell*" $line] && $cell ne "" } {
        lappend gates $cell
      }
    }
    close $handle
  }
  return [lsort -unique $gates]
}

proc is_antenna { inst } {
  return [expr { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" }]
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![is_antenna [$iterm getInst]] } {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      incr count
    }
  }
  return $count
}

# TREE STAGES
# Walks forward from a clock port and returns one row per stage: muxes
# passed, level, instance, cell, kind, fanout, output net, output pin and
# whether that pin is inverted against the port. Level 1 is the first
# buffer after the port or after a clock mux, a mux restarts the count and a
# clock gate is a stage of its own. Register and RAM clock pins end the walk,
# and any other load of a clock net stops the script. Fanout counts load
# pins, antenna diodes left out.
proc clock_tree_stages { port clock_pins gate_cells } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    error "clock port $port does not exist"
  }
  set stages {}
  set pending [list [list [$bterm getNet] 0 0 0]]
  set visited [dict create]
  for { set index 0 } { $index < [llength $pending] } { incr index } {
    lassign [lindex $pending $index] net segment level inverted
    if { [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set pin [$iterm getMTerm]
      set pin_name [$pin getName]
      set master [$inst getMaster]
      set cell_name [$master getName]
      if { [is_antenna $inst] } {
        continue
      }
      if { [dict exists $clock_pins "$name/$pin_name"] } {
        continue
      }
      set cell [sta::find_liberty_cell $cell_name]
      if { $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter]) } {
        set kind [expr { [$cell is_buffer] ? "buffer" : "inverter" }]
        set next [expr { $level + 1 }]
        set flip [$cell is_inverter]
      } elseif { $cell_name in $gate_cells && $pin_name eq "CLK" } {
        set kind "clock gate"
        set next [expr { $level + 1 }]
        set flip 0
      } elseif { [string match sg13g2_mux2_* $cell_name] && $pin_name in { A0 A1 } } {
        set kind "clock mux"
        set next 0
        set flip 0
        incr segment
      } else {
        error "clock net [$net getName] from $port reaches $name/$pin_name ($cell_name), which is neither a clock pin nor a clock tree stage"
      }
      set output ""
      foreach candidate [$inst getITerms] {
        if { [$candidate isOutputSignal] && [$candidate getNet] ne "NULL" } {
          set output [$candidate getNet]
          set output_pin [[$candidate getMTerm] getName]
        }
      }
      # A buffer or inverter without an output net is a dummy load that the
      # tree builder added for balance.
      if { $output eq "" } {
        if { $kind ni { buffer inverter } } {
          error "clock tree stage $name ($cell_name) drives no net"
        }
        lappend stages [list $segment $next $name $cell_name "dummy load" 0 "" "" $inverted]
        continue
      }
      set output_inverted [expr { $inverted ^ $flip }]
      lappend stages [list $segment $next $name $cell_name $kind [load_count $output] [$output getName] $output_pin $output_inverted]
      lappend pending [list $output $segment $next $output_inverted]
      if { $kind eq "clock mux" } {
        incr segment -1
      }
    }
  }
  return $stages
}
