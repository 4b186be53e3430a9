# Heat map picture of one area
#
#   QT_QPA_PLATFORM=offscreen openroad -exit area_picture.tcl
# with PICTURE_DB, PICTURE_OUT (a .png), PICTURE_AREA ("x0 y0 x1 y1" in um),
# PICTURE_MAP ("Placement Density" or "Routing Congestion") and
# PICTURE_PIXELS (default 1000) set in the environment. The map's bins are
# 3 um square.

read_db $::env(PICTURE_DB)
lassign $::env(PICTURE_AREA) x0 y0 x1 y1
set pixels 1000.0
if {[info exists ::env(PICTURE_PIXELS)]} {
  set pixels $::env(PICTURE_PIXELS)
}
if { $::env(PICTURE_MAP) eq "Routing Congestion" } {
  global_route -start_incremental
  global_route -end_incremental
}

# Cells and the heat map, without wires
gui::show "
  gui::set_display_controls \"*\" visible false
  gui::set_display_controls \"Instances/*\" visible true
  gui::set_display_controls \"Instances/Physical/*\" visible false
  gui::set_display_controls \"Heat Maps/$::env(PICTURE_MAP)\" visible true
  gui::set_display_controls \"Misc/Scale bar\" visible true
  gui::set_heatmap [lindex $::env(PICTURE_MAP) 0] ShowLegend 1
  gui::set_heatmap [lindex $::env(PICTURE_MAP) 0] GridX 3
  gui::set_heatmap [lindex $::env(PICTURE_MAP) 0] GridY 3
  save_image -area {$x0 $y0 $x1 $y1} -resolution [expr { ($x1 - $x0) / double($pixels) }] $::env(PICTURE_OUT)
" false
