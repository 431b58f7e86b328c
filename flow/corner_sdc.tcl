# ----------------------------------------------------------------------------
# corner_sdc.tcl
# Stage constraints read at one corner's library
# ----------------------------------------------------------------------------

# A stage's constraints name the slow library in their driving cells. With
# another corner's library loaded alone, the name is dropped from a copy and
# the cell is found in that library.
proc read_corner_sdc {sdc copy} {
    set source [open $sdc]
    set constraints [regsub -all {\-library\s+\S+} [read $source] {}]
    close $source
    set target [open $copy w]
    puts $target $constraints
    close $target
    read_sdc $copy
}
