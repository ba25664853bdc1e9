# Any warning while the constraints are read, such as a name that matches
# nothing, stops the flow here.
utl::redirectStringBegin
source $::env(CONSTRAINTS_DIR)/func.sdc
set constraint_messages [utl::redirectStringEnd]
puts -nonewline $constraint_messages
if { [regexp {WARNING STA-} $constraint_messages] } {
  error "constraints: STA warned while reading func.sdc"
}

# SCAN ENABLE
# The flow runs with scan_en free, so that placement and repair see the shift
# paths through SCD and fix their hold on the functional clocks.
unset_case_analysis [get_ports scan_en]
