# ----------------------------------------------------------------------------
# pictures.tcl
# Layout and congestion pictures from DEF
# ----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The congestion map comes from a global route of this session, with the
# layer capacity of the flow.
if {$::env(PICTURE_KIND) eq "congestion"} {
    source [file join [file dirname [info script]] route_layers.tcl]
    global_route -allow_congestion -congestion_report_file [file rootname $::env(PICTURE_FILE)].rpt
}

# ============================================================================
# Picture
# ============================================================================
set die  [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

if {$::env(PICTURE_KIND) eq "congestion"} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
} else {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
}
save_image -area $area -width 1000 $::env(PICTURE_FILE)
