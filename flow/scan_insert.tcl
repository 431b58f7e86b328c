# ----------------------------------------------------------------------------
# scan_insert.tcl
# Scan flop swap after the floorplan
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en has no net to drive the scan enables"
}

# ============================================================================
# Swap
# ============================================================================
# The swap runs before the power grid is built, which a scan replacement in
# the layout tool does not survive. Each flop is rebuilt as its scan twin
# under the same name, so that the equivalence check and the register checks
# still find it. The scan data pins stay open until the chains are stitched
# after global placement.
set swapped 0
set area_before 0
set area_after  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match sg13g2_dl* $master_name]} {
        utl::error FLW 902 "latch [$inst getName] ($master_name) has no scan twin"
    }
    if {![dict exists $scan_twin $master_name]} continue

    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twin $master_name]]
    set scan [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $scan_enable

    incr swapped
    set area_before [expr {$area_before + [$master getArea]}]
    set area_after  [expr {$area_after + [$twin getArea]}]
}

set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
utl::info FLW 903 [format "scan swap: %d flops, %.0f um2 added" \
                       $swapped [expr {($area_after - $area_before) / $dbu2}]]
