# placement view: cells and macros, no nets; with PICTURE_ROUTES set, the routed wires too
gui::fit
if {![info exists ::env(PICTURE_ROUTES)]} {
  gui::set_display_controls "Nets/*" visible false
} else {
  # the signal and clock wiring, without the power grid that would cover it
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / $::env(PICTURE_PIXELS)}] $::env(PICTURE_PNG)
