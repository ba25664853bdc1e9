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

# TYPICAL LIBRARIES
# The views are checked for 1.20 V and 25 C, because a slow or fast list
# given by mistake would still time cleanly.
foreach lib $::env(TYP_LIB_FILES) {
  set channel [open $lib]
  set header [read $channel 20000]
  close $channel
  if { ![regexp {nom_voltage\s*:\s*([-0-9.]+)} $header -> voltage]
    || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature] } {
    error "$lib: no nominal voltage or temperature in its header"
  }
  if { $voltage != 1.2 || $temperature != 25 } {
    error "$lib is characterized at $voltage V and $temperature C, not 1.20 V and 25 C"
  }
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
    error "[$master getName] ([$inst getName]) has no typical Liberty view"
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
# A database from before clock tree synthesis has no buffer on any register
# clock net, and its hold figures mean nothing.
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

# HOLD
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if { [llength $paths] == 0 } {
  error "no hold check was timed in mode $mode"
}
set worst {}
set endpoints {}
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if { ![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint] } {
    dict set worst $endpoint $slack
    dict set endpoints $endpoint $path
  }
}
set violations 0
set total 0.0
dict for {endpoint slack} $worst {
  if { $slack < 0.0 } {
    incr violations
    set total [expr { $total + $slack }]
  }
}
set ranked [lsort -real -stride 2 -index 1 $worst]
lassign [lrange $ranked 0 1] worst_endpoint worst_slack

puts "database      [file tail $database]"
puts "corner        typ (1.20 V, 25 C)"
puts "mode          $mode"
puts "parasitics    $parasitics"
puts ""
puts [format "%-34s %10d" "hold-checked endpoints" [dict size $worst]]
puts [format "%-34s %10.3f ns" "worst hold slack" $worst_slack]
puts [format "%-34s %10d" "endpoints with negative slack" $violations]
puts [format "%-34s %10.3f ns" "total negative hold slack" $total]

# BY CAPTURE CLOCK
puts "\ncapture clock    endpoints   worst slack   violations"
set by_clock {}
dict for {endpoint path} $endpoints {
  set clock [get_property $path endpoint_clock]
  set clock_name [expr { $clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock] }]
  dict lappend by_clock $clock_name [dict get $worst $endpoint]
}
foreach clock_name [lsort [dict keys $by_clock]] {
  set slacks [dict get $by_clock $clock_name]
  set negative 0
  foreach slack $slacks {
    if { $slack < 0.0 } {
      incr negative
    }
  }
  puts [format "%-14s %11d %13.3f %12d" $clock_name [llength $slacks] [tcl::mathfunc::min {*}$slacks] $negative]
}

# WORST ENDPOINTS
puts "\nslack      startpoint -> endpoint (worst 20)"
foreach {endpoint slack} [lrange $ranked 0 39] {
  set path [dict get $endpoints $endpoint]
  puts [format "%8.3f   %s -> %s" $slack [get_full_name [get_property $path startpoint]] $endpoint]
}
puts ""
report_checks -path_delay min -to [get_property [dict get $endpoints $worst_endpoint] endpoint] \
  -format full_clock_expanded -fields { slew cap }

if { $violations > 0 } {
  puts [format "FAIL typical hold, %s: %d endpoints with negative slack, worst %.3f ns" $mode $violations $worst_slack]
  exit 1
}
puts [format "PASS typical hold, %s: worst slack %.3f ns" $mode $worst_slack]
