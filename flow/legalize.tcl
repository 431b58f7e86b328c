# ----------------------------------------------------------------------------
# legalize.tcl
# Channel keep-outs for the legalizer
# ----------------------------------------------------------------------------

# The legalizer takes a partial blockage for a full one and would clear the
# bank ports out of the channels. Once global placement has kept the density
# there, the channel blockages become soft: the legalizer passes over them,
# and any later global placement still keeps other logic out.
set channels 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] <= 0} continue
    $blockage setMaxDensity 0
    $blockage setSoft
    incr channels
}
utl::info FLW 951 "$channels channel blockages made soft for legalization"
