foreach file [concat $::env(ODB) $::env(SPEF) $::env(SDC) $::env(LIB_FILES)] {
  if { ![file exists $file] } {
    error "$file does not exist"
  }
}

# DESIGN AT ONE CORNER
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
utl::redirectStringBegin
read_sdc $::env(SDC)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if { [regexp {WARNING STA-} $messages] } {
  error "STA warned while reading [file tail $::env(SDC)]"
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# DERATES
# write_timing_model leaves the SDC's derates out of its arcs, which the
# chip applies to the model as to any cell, so they are left out here too.
foreach side { early late } {
  set_timing_derate -$side 1.0 -cell_delay
  set_timing_derate -$side 1.0 -net_delay
}

proc port_arrival { port side } {
  set vertex [lindex [[sta::find_pin $port] vertices] 0]
  set arrival ""
  foreach edge { rise fall } {
    set paths [$vertex path_iterator $edge $side]
    while { [$paths has_next] } {
      set time [[$paths next] arrival]
      if { $arrival eq "" } {
        set arrival $time
      } else {
        set arrival [expr { $side eq "max" ? max($arrival, $time) : min($arrival, $time) }]
      }
    }
    $paths finish
  }
  if { $arrival eq "" } {
    error "$port has no $side arrival"
  }
  return $arrival
}

# PORT FIGURES
# Setup of an input counts from the clock edge at the clock port, without
# uncertainty, as a timing model does. Clock-to-output is the arrival at the
# output port at the load that the SDC sets.
set channel [open $::env(OUTPUT) w]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set ends [find_timing_paths -from $port -path_delay max]
  if { [llength $ends] == 0 } {
    continue
  }
  set end [lindex $ends 0]
  if { ![$end is_check] } {
    continue
  }
  set setup [expr { [$end data_arrival_time] - [port_arrival $name max] - [$end target_clk_delay] + [$end margin] }]
  puts $channel [format "setup %s %s %.4f" $name [get_name [$end target_clk]] [expr { $setup * 1e9 }]]
}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  set ends [find_timing_paths -to $port -path_delay max]
  if { [llength $ends] == 0 || ![$ends is_output_delay] } {
    continue
  }
  puts $channel [format "output %s %s %.4f" $name [get_name [$ends target_clk]] [expr { [$ends data_arrival_time] * 1e9 }]]
}
close $channel
