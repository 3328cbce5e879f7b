# ------------------------------------------------------------------------------
# picture.tcl    Layout picture of a database for the README
# ------------------------------------------------------------------------------
# Run as: QT_QPA_PLATFORM=offscreen openroad -exit with DB and PICTURE set

read_db $::env(DB)

# Placement density under the M4 and M5 wiring
set picture $::env(PICTURE)
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Layers/M4} visible true
  gui::set_display_controls {Layers/M5} visible true
  gui::set_display_controls {Heat Maps/Placement Density} visible true
  save_image -width 800 $picture
" false
