# Layout picture of a routed database: cells, wires on every layer, pins
# and the scale bar, over the whole die or a window. Run as
#   ANE_ODB=db.odb ANE_PNG=out.png openroad -gui -exit scripts/layout_picture.tcl
# with QT_QPA_PLATFORM=offscreen where no display is present.
foreach name {ANE_ODB ANE_PNG} {
  if {![info exists ::env($name)]} {
    puts "LAYOUT PICTURE FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(ANE_ODB)]} {
  puts "LAYOUT PICTURE FAIL: $::env(ANE_ODB) does not exist"
  exit 1
}
read_db $::env(ANE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set resolution 2.0
# A window in um (ANE_AREA, "x0 y0 x1 y1") is drawn at 0.1 um a pixel.
if {[info exists ::env(ANE_AREA)]} {
  set area $::env(ANE_AREA)
  set resolution 0.1
}
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -resolution $resolution $::env(ANE_PNG)
if {![file exists $::env(ANE_PNG)]} {
  puts "LAYOUT PICTURE FAIL: no picture written"
  exit 1
}
puts "LAYOUT PICTURE $::env(ANE_PNG)"
