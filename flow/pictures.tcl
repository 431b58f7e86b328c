# ----------------------------------------------------------------------------
# pictures.tcl
# Layout, congestion and spare pictures from DEF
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

# An ECO picture shows the region of the cells whose names match
# PICTURE_CELLS, with 20 um around them.
if {$::env(PICTURE_KIND) eq "eco"} {
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::env(PICTURE_CELLS) [$inst getName]]} continue
        set bbox [$inst getBBox]
        set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {![llength $box]} { set box $corners; continue }
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                      [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
    if {![llength $box]} { error "no cell matches $::env(PICTURE_CELLS)" }
    set margin 20.0
    lassign [lmap value $box { ord::dbu_to_microns $value }] x1 y1 x2 y2
    set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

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
} elseif {$::env(PICTURE_KIND) eq "eco"} {
    gui::set_display_controls "Layers/*" visible false
    select -type Inst -name $::env(PICTURE_CELLS) -highlight 0
} elseif {$::env(PICTURE_KIND) eq "spares"} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    if {![select -type Inst -name spare_* -highlight 0]} { error "no spare cell (spare_*) in $::env(PICTURE_DEF)" }
} else {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
}
save_image -area $area -width 1000 $::env(PICTURE_FILE)
