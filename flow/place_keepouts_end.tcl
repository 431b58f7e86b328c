# ----------------------------------------------------------------------------
# place_keepouts_end.tcl
# End of the global placement keep-outs, then the scan chains
# ----------------------------------------------------------------------------

# The blockages of place_keepouts.tcl served global placement alone.
global place_keepouts

foreach blockage $place_keepouts {
    odb::dbBlockage_destroy $blockage
}
utl::info FLW 944 "global placement keep-outs removed: [llength $place_keepouts]"
set place_keepouts {}

global page_table_region
if {[info exists page_table_region] && $page_table_region ne "NULL"} {
    set members [llength [$page_table_region getRegionInsts]]
    odb::dbRegion_destroy $page_table_region
    set page_table_region NULL
    utl::info FLW 946 "page-link table region removed after global placement, $members registers"
}

source [file join [file dirname [info script]] scan_stitch.tcl]
