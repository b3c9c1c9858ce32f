read_db $::env(PICTURE_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Layers/M7" visible true

# The routed picture shows the clock nets over the cells.
if {[info exists ::env(PICTURE_ROUTED)]} {
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
}

# PLACEMENT GROUPS
# Each group takes one highlight colour, and any region left in the database is drawn.
set colour 0
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    gui::highlight_inst [$inst getName] $colour
  }
  incr colour
}
gui::set_display_controls "Misc/Regions" visible true

set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] \
  -width 300 $::env(PICTURE_PNG)
