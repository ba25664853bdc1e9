lassign $argv source_file reference_file output_file
foreach file [list $source_file $reference_file] {
  if { ![file exists $file] } {
    error "$file does not exist"
  }
}

# REFERENCE REGISTERS
set channel [open $reference_file]
set references {}
foreach line [split [read $channel] "\n"] {
  if { [string trim $line] eq "" } {
    continue
  }
  if { [llength $line] != 3 } {
    error "$reference_file: cannot read the line '$line'"
  }
  lassign $line clock pin arrival
  dict set references $clock [list $pin $arrival]
}
close $channel

# RECORDING INTERPRETER
# The constraints run in a child interpreter whose SDC commands only record
# their arguments, so loops and variables come out as plain commands on
# named objects.
interp create recorder
set ::queries {}
set ::recorded {}
set ::named {}

proc object_text { command words } {
  set text "\[$command"
  foreach word $words {
    append text " " [format_word [regsub -all {\s+} [string trim $word] " "]]
  }
  append text "\]"
  dict set ::queries $text 1
  return $text
}

proc format_word { word } {
  if { [dict exists $::queries $word] || [regexp {^[-A-Za-z0-9_.:]+$} $word] } {
    return $word
  }
  return "{$word}"
}

proc record { command args } {
  set line $command
  foreach word $args {
    append line " " [format_word $word]
  }
  lappend ::recorded $line
  return ""
}

proc mean_arrival { clock } {
  if { ![dict exists $::references $clock] } {
    error "no reference register for $clock in [file tail $::reference_file]"
  }
  lassign [dict get $::references $clock] pin arrival
  if { ![dict exists $::named $clock] } {
    dict set ::named $clock 1
    lappend ::recorded [format "# %s: port delays count from the clock at %s, the register nearest the mean arrival (%.3f ns after the port at the slow corner)." \
      $clock $pin $arrival]
  }
  return [list -clock $clock -reference_pin [object_text get_pins [list $pin]]]
}

foreach command { get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers } {
  interp alias recorder $command {} apply {{command args} { object_text $command $args }} $command
}
foreach command { create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups \
  set_case_analysis set_timing_derate set_driving_cell set_load set_input_delay set_output_delay \
  set_max_delay set_min_delay set_false_path set_multicycle_path set_input_transition set_propagated_clock \
  set_max_transition set_max_capacitance set_max_fanout } {
  interp alias recorder $command {} record $command
}
interp alias recorder at_mean_arrival {} mean_arrival

# COMMANDS WITH THEIR COMMENTS
# Each top-level command of the source runs alone, and the comments in and
# above it are written ahead of what it recorded. The line that sources the
# sign-off tool's procedures is left out, because the reference registers
# replace them.
set channel [open $source_file]
set lines [split [read $channel] "\n"]
close $channel

set output [list "# Exported from [file tail $source_file] by scripts/views/export_sdc.tcl, with port delays on registers of the final database."]
set comments {}
set command ""
foreach line $lines {
  if { $command eq "" && [regexp {^\s*#} $line] } {
    lappend comments [string trim $line]
    continue
  }
  if { $command eq "" && [string trim $line] eq "" } {
    lappend output {*}$comments ""
    set comments {}
    continue
  }
  append command $line "\n"
  if { ![info complete $command] } {
    continue
  }
  if { [regexp {^\s*source\s} $command] } {
    set command ""
    continue
  }
  foreach inner [split $command "\n"] {
    if { [regexp {^\s*#} $inner] } {
      lappend comments [string trim $inner]
    }
  }
  set ::recorded {}
  if { [catch { recorder eval $command } message] } {
    error "[file tail $source_file]: $message\nin: $command"
  }
  lappend output {*}$comments {*}$::recorded
  set comments {}
  set command ""
}
if { $command ne "" } {
  error "[file tail $source_file] ends inside a command"
}
lappend output {*}$comments

set channel [open $output_file w]
puts $channel [string trimright [join $output "\n"]]
close $channel
