# ----------------------------------------------------------------------------
# write_def.tcl
# Mouth vias and floorplan DEF for the checks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] mouth_vias.tcl]

write_def $::env(RESULTS_DIR)/2_floorplan.def
