source $::env(FLOW_DIR)/outline.tcl

# NOTCH
# The notch keeps no cell and no wire of ours. The placement blockage also
# covers the margin strip along the notch, which holds no rows.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [notch_keepout] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
lassign [notch_box] x0 y0 x1 y1
foreach layer { Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 } {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}

# SCAN FLOPS
# Swapped before the power grid is built, because the DFT commands crash on
# this kit once it exists.
source $::env(FLOW_DIR)/scan_replace.tcl

# The swap deletes the flops that the crossing exceptions name, and STA drops
# them from those exceptions. The synthesis constraints are read again onto
# the scan twins, which keep the names.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
