set corner $::env(CORNER)
set mode $::env(MODE)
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

# CONSTRAINTS AND PARASITICS
# The SPEF is read again after the constraints, because port loads set by
# the SDC are timed wrongly against parasitics read before them.
read_spef $::env(SPEF)
set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc $::env(SDC)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if { [regexp {WARNING STA-} $messages] } {
  error "STA warned while reading [file tail $::env(SDC)]"
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# REFERENCE REGISTERS
# The registers that at_mean_arrival picked for the port delays, for the
# exported constraints.
if { [info exists ::env(REFERENCE_OUTPUT)] } {
  set channel [open $::env(REFERENCE_OUTPUT) w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts $channel [list $clock $pin [format %.4f [mean_clock_arrival $clock]]]
  }
  close $channel
}

# TIMING MODEL
# The model counts clock latency from the port, so no source latency may
# stand in it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name palermo_peq_${mode}_$corner -cell_name palermo_peq $::env(OUTPUT)

# FAST CORNER NOTE
# The kit characterizes its RAMs at -55 C only, so the fast model rests on
# -55 C RAM views with -40 C cells and is an estimate.
if { $corner eq "fast" } {
  set channel [open $::env(OUTPUT)]
  set model [read $channel]
  close $channel
  set note "Estimate: fast corner (1.32 V, -40 C) cells with the kit's -55 C RAM views, the only fast RAM views it has."
  if { [regsub {comment\s*:\s*"";} $model "comment : \"$note\";" model] != 1 } {
    error "no comment attribute in [file tail $::env(OUTPUT)]"
  }
  set channel [open $::env(OUTPUT) w]
  puts -nonewline $channel "/* $note */\n$model"
  close $channel
}
