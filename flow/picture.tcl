# Layout and congestion pictures of one database (PICTURE_ODB, PICTURE_ROUTE,
# PICTURE_ITERATIONS, PICTURE_PRE). PICTURE_PRE names a script that runs
# before the global route, such as the flow's own hook before that stage.

read_db $::env(PICTURE_ODB)
set ::picture_stem [file join $::env(PICTURE_DIR) [file rootname [file tail $::env(PICTURE_ODB)]]]
set ::picture_routed 0

# The congestion map needs a global route in this session
if {[regexp {/5_} $::env(PICTURE_ODB)] || [info exists ::env(PICTURE_ROUTE)]} {
  source $::env(FASTROUTE_TCL)
  if {[info exists ::env(PICTURE_PRE)]} { source $::env(PICTURE_PRE) }
  # as the flow's stage does, so that the route is the flow's
  pin_access
  set iterations [expr {[info exists ::env(PICTURE_ITERATIONS)] ? $::env(PICTURE_ITERATIONS) : 30}]
  global_route -allow_congestion -congestion_iterations $iterations -verbose \
    -congestion_report_file $::picture_stem.congestion.rpt
  set ::picture_routed 1
}

proc save_pictures {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  # Cells are too small to draw at this size, so their density stands in.
  # A routed database shows its wires instead.
  gui::set_display_controls "Instances/StdCells/*" visible false
  if {[regexp {/6_} $::env(PICTURE_ODB)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    save_image -width 440 $::picture_stem.layout.png
  } else {
    gui::set_heatmap Placement GridX 25
    gui::set_heatmap Placement GridY 25
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -width 440 $::picture_stem.layout.png
    gui::set_display_controls "Heat Maps/Placement Density" visible false
  }
  if {$::picture_routed} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -width 320 $::picture_stem.congestion.png
  }
}

gui::show save_pictures false
