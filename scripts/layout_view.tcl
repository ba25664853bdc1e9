gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set height [expr { [[[ord::get_db_block] getDieArea] dy] / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
# Image height in pixels, 600 unless given
set pixels [expr { [info exists ::env(PIXELS)] ? $::env(PIXELS) : 600 }]
save_image -resolution [expr { $height / double($pixels) }] $::env(PNG)
