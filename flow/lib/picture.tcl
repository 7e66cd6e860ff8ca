# Layout picture of one stage's database
read_db $::env(ODB)

# Cell rails and instance names hide the cells at this scale.
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Layers/Metal1" visible false

# save_image needs the area in GUI mode.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
    -width 1000 $::env(IMAGE)
