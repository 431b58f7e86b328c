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

source [file join [file dirname [info script]] scan_stitch.tcl]
