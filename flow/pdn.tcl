# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid with SRAM macro grids
# ----------------------------------------------------------------------------

global block dbu core

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc to_microns {value} { expr {$value / double($::dbu)} }

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# Metal1 rails and TopMetal1 straps across the whole core, which are the
# block's supply pins. TopMetal1 feeds the rails through stacked vias, so no
# TopMetal1 strap stands over a channel mouth: the pitch is an eighth of the
# spine and the mouths fall midway between two straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

set bank_width [to_microns [[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth]]
set core_width [to_microns [expr {[$core xMax] - [$core xMin]}]]
set top_width  4.0
set top_space  4.0
set top_pitch  [expr {($core_width - 2 * $bank_width) / 8.0}]
set top_pair   [expr {2 * $top_width + $top_space}]
set top_offset [expr {fmod($bank_width - $top_pitch / 2 - $top_pair / 2, $top_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_space \
    -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# Metal5 straps
# ============================================================================
# The Metal5 straps form a grid of their own on the same TopMetal1 straps.
# Within the rails' grid the grid builder leaves the rails next to each Metal5
# strap without vias and stops.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer TopMetal1 -width $top_width -spacing $top_space \
    -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Each VDD strap lies on a VDD rail and each VSS strap on the VSS rail above
# it, so the rails' via stacks to TopMetal1 meet Metal5 only on their own
# net. They skip the rows of the channels, whose wires leave through the
# mouths on Metal3 and Metal5. The channels are the partial blockages that the
# macro placement left there.
set rail_pitch  [to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set strap_width 2.0
set strap_space [expr {$rail_pitch - $strap_width}]
set strap_pitch [expr {10 * $rail_pitch}]
set clearance   4.0

set channel_rows {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] <= 0} continue
    set box [$blockage getBBox]
    lappend channel_rows [list [to_microns [$box yMin]] [to_microns [$box yMax]]]
}
set channel_rows [lsort -unique -real -index 0 $channel_rows]

# The first row is upright, so its top rail and every second one after it is VDD.
set core_bottom [to_microns [$core yMin]]
set core_top    [to_microns [$core yMax]]
set from        $core_bottom
foreach span [concat $channel_rows [list [list $core_top $core_top]]] {
    lassign $span channel_bottom channel_top
    set first_rail [expr {(ceil(($from + $clearance - $core_bottom) / (2 * $rail_pitch) - 0.5) + 0.5) * 2 * $rail_pitch}]
    set offset     [expr {$first_rail - $strap_width / 2}]
    set length     [expr {$channel_bottom - $clearance - $core_bottom - $offset - $rail_pitch - $strap_width}]
    if {$length >= 0} {
        add_pdn_stripe -grid straps -layer Metal5 -width $strap_width -spacing $strap_space \
            -pitch $strap_pitch -offset $offset -starts_with POWER \
            -number_of_straps [expr {int($length / $strap_pitch) + 1}]
    }
    set from [expr {$channel_top + $clearance}]
}

# ============================================================================
# SRAM grids
# ============================================================================
# The SRAM supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4 along
# the macro's east side. Metal5 straps over each macro cross them, and the
# core grid's TopMetal1 straps cross the Metal5 straps. The pitch puts a VDD
# strap over both the short VDD! pin and VDDARRAY! in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
