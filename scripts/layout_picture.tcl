# ============================================================================
# layout_picture.tcl    Layout picture of a pma_rx database
# ============================================================================

# PICTURE_ODB=... PICTURE_PNG=... PICTURE_WIDTH=1600 \
#   QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/layout_picture.tcl
# PICTURE_HIGHLIGHT, where set, holds glob patterns of instance names that
# are drawn highlighted (an ECO's new cells, say), over the cells alone.

read_db $::env(PICTURE_ODB)

# Resolution in microns a pixel, for the width asked
set die_width  [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {$die_width / $::env(PICTURE_WIDTH)}]

proc save_picture {resolution} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    # Cells only, so that the highlighted ones show
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
      select -type Inst -name $pattern -highlight 0
    }
  }

  save_image -resolution $resolution $::env(PICTURE_PNG)
}

# The picture needs the GUI, which runs the procedure and closes again
gui::show "save_picture $resolution" false
