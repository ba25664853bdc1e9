lassign $argv netlist_file chain_count
if { $netlist_file eq "" || ![string is integer -strict $chain_count] } {
  puts stderr "usage: tclsh chains.tcl NETLIST CHAINS"
  exit 2
}
if { [catch { open $netlist_file } channel] } {
  puts stderr "chains: cannot read $netlist_file"
  exit 1
}
set text [read $channel]
close $channel
regsub -all {\(\*[^*]*\*\)} $text "" text
regsub -all {/\*[^*]*\*/} $text "" text

proc net_name { text } {
  return [string trimleft [string trim $text] "\\"]
}

proc pin_net { pins pin } {
  if { [dict exists $pins $pin] } {
    return [dict get $pins $pin]
  }
  return ""
}

# STATEMENTS
# Driver of every net that a scan flop, buffer or inverter drives, and the
# aliases made by assign statements.
set scan_flops 0
set spare_cells 0
set plain_flops {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if { [regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right] } {
    set alias([net_name $left]) [net_name $right]
    continue
  }
  if { ![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance body] } {
    continue
  }
  set pins [dict create]
  foreach { -> pin net } [regexp -all -inline {\.(\w+)\(([^(){}]*)\)} $body] {
    dict set pins $pin [net_name $net]
  }
  set instance [net_name $instance]

  # Spare cells are counted and left out
  if { [string match spare_* $instance] } {
    incr spare_cells
    continue
  }
  if { [regexp {^sg13g2_sdf} $cell] } {
    incr scan_flops
    foreach { pin polarity } { Q 0 Q_N 1 } {
      if { [dict exists $pins $pin] } {
        set driver([dict get $pins $pin]) [list flop $instance $polarity [pin_net $pins SCD]]
      }
    }
  } elseif { [regexp {^sg13g2_(dfr|dfs|dff|edf)} $cell] } {
    lappend plain_flops $instance
  } elseif { [regexp {^sg13g2_(buf|dlygate|dlyb)} $cell] } {
    set driver([pin_net $pins X]) [list buffer $instance 0 [pin_net $pins A]]
  } elseif { [regexp {^sg13g2_inv_} $cell] } {
    set driver([pin_net $pins Y]) [list buffer $instance 1 [pin_net $pins A]]
  }
}

puts "spare cells $spare_cells (spare_*, left out of the chains)"
set failed 0
if { [llength $plain_flops] > 0 } {
  puts "chains: [llength $plain_flops] flops without scan, for example [lindex $plain_flops 0]"
  set failed 1
}

# CHAINS
# Each chain is walked backwards from its scan_out bit to its scan_in bit.
set chained 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net "scan_out\[$chain\]"
  set length 0
  set invert 0
  set error ""
  while { $error eq "" } {
    set steps 0
    while { [info exists alias($net)] && $steps < 100 } {
      set net $alias($net)
      incr steps
    }
    if { $net eq "scan_in\[$chain\]" } {
      break
    }
    if { [regexp {^scan_in\[} $net] } {
      set error "reaches $net"
    } elseif { ![info exists driver($net)] } {
      set error "net $net is driven by no scan flop or buffer"
    } else {
      lassign $driver($net) kind instance polarity net
      set invert [expr { $invert ^ $polarity }]
      if { $kind eq "flop" } {
        if { [info exists on_chain($instance)] } {
          set error "$instance is on chain $on_chain($instance) already"
        }
        set on_chain($instance) $chain
        incr length
      }
    }
  }
  if { $error ne "" } {
    puts "chain $chain broken after $length flops from scan_out: $error"
    set failed 1
  } else {
    puts "chain $chain length $length invert $invert"
  }
  incr chained $length
}

puts "scan flops $scan_flops on chains $chained"
if { $scan_flops == 0 || $chained != $scan_flops } {
  set failed 1
}
exit $failed
