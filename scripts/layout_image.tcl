# Writes a picture of ODB to PNG, from an openroad session started without -gui.
read_db $::env(ODB)
gui::show "source [file dirname [info script]]/layout_view.tcl" false
