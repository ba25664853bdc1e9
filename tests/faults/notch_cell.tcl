read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL IN THE NOTCH
# One buffer is moved 20 um inside the lower-left corner of the notch, which
# lies at 65% of the die width and 55% of its height.
set die [$block getDieArea]
set x [expr { [$die xMin] + round(0.65 * [$die dx]) + 20 * $dbu }]
set y [expr { [$die yMin] + round(0.55 * [$die dy]) + 20 * $dbu }]
set moved ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_buf_1" && [$inst isPlaced] } {
    set moved $inst
    break
  }
}
if { $moved eq "" } {
  error "no placed sg13g2_buf_1 in $::env(INPUT_ODB)"
}
$moved setLocation $x $y
puts "moved [$moved getName] to [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] um"

write_db $::env(OUTPUT_ODB)
