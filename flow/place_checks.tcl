# UNCONSTRAINED ENDPOINTS
# scan_en is free in the flow and has no input delay, so SCE pins are the
# only endpoints allowed to stay unconstrained here. Both modes hold scan_en
# by case analysis at sign-off.
set loose {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach pin [lrange $error 1 end] {
    if { ![string match */SCE $pin] } {
      lappend loose $pin
    }
  }
}
if { $loose ne {} } {
  utl::error FLW 930 "[llength $loose] unconstrained endpoints, for example [lrange $loose 0 4]"
}

source $::env(FLOW_DIR)/spare_cells.tcl

# SUPPLY CONNECTIONS
# Port buffers are added after the grid is built, so they join the supply
# nets here before the check.
global_connect
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in { POWER GROUND } && [$iterm getNet] eq "NULL" } {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { $open ne {} } {
  utl::error FLW 931 "[llength $open] supply pins are unconnected, for example [lrange $open 0 4]"
}
# Standard cells meet the rails only once legalized, so the grid is checked
# here with the macros and tap cells alone.
foreach net { VDD VSS } {
  check_power_grid -net $net -floorplanning
}

# Moves before the placed netlist is buffered
source $::env(FLOW_DIR)/reset_place.tcl

# Port buffers beside their pins, also before the placed netlist is buffered
source $::env(FLOW_DIR)/port_place.tcl
