# ----------------------------------------------------------------------------
# floorplan.tcl
# Block outline from the revision's core height
# ----------------------------------------------------------------------------

# The core width is two bank columns and the spine between them. Only the
# height differs between revisions, and the south-west corner of the die stays
# at the origin, so the south, west and east edges keep their coordinates.

set db            [ord::get_db]
set dbu           [[$db getTech] getDbUnitsPerMicron]
set bank_master   [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width    [expr {[$site getWidth] / double($dbu)}]
set row_height    [expr {[$site getHeight] / double($dbu)}]
set bank_width    [expr {[$bank_master getWidth] / double($dbu)}]

set core_sites    [expr {int(ceil((2 * $bank_width + $::env(FLOORPLAN_SPINE_WIDTH)) / $site_width - 1e-6))}]
set core_rows     [expr {int(round($::env(FLOORPLAN_CORE_HEIGHT) / $row_height))}]
set core_width    [expr {$core_sites * $site_width}]
set core_height   [expr {$core_rows * $row_height}]

lassign $::env(FLOORPLAN_MARGIN) margin_x margin_y
set die_width     [expr {$core_width + 2 * $margin_x}]
set die_height    [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: core %.2f x %.2f um (%d sites, %d rows), spine %.2f um" \
          $core_width $core_height $core_sites $core_rows [expr {$core_width - 2 * $bank_width}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"

# ============================================================================
# Layout tool settings
# ============================================================================
if {[info exists ::env(LAYOUT_TOOL_SETTINGS)] && $::env(LAYOUT_TOOL_SETTINGS) ne ""} {
    source $::env(LAYOUT_TOOL_SETTINGS)
}
