# Parasitics of one corner for the ECO stage, in a session of its own. The
# routed database is extracted at nominal RC and scaled as sign-off scales it.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)

# NAMES
# A net that has the name of an instance makes its SPEF nodes read as pins of
# that instance, and the extracted parasitics of the net are then lost. Such
# nets are renamed, and the renamed database is written before extraction,
# because one written after extract_parasitics lost the routes' minimum-area
# patches (7,744 Min_Area faults on Metal2 in the sign-off routing check).
if { [info exists ::env(ECO_RENAMED)] } {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if { [$block findInst [$net getName]] ne "NULL" } {
      set old_name [$net getName]
      $net rename "${old_name}_net"
      utl::info FLW 964 "ECO: net $old_name renamed, since an instance has its name"
    }
  }
  write_db $::env(ECO_RENAMED)
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set scale $::env(ECO_RC_SCALE)
if { $scale != 1.0 } {
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
}
write_spef $::env(ECO_SPEF_OUTPUT)
utl::info FLW 965 "ECO: parasitics written at $scale times nominal RC"
