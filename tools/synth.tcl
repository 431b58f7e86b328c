# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of cassowary_agg
# ----------------------------------------------------------------------------

# Inputs and outputs come from tools.mk through the environment.
set top       $::env(DESIGN_NAME)
set file_list $::env(RTL_FILE_LIST)
set sdc_file  $::env(FUNC_SDC)
set out_dir   $::env(SYNTH_DIR)
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================
# The slow corner comes first because it sets the units, and the macros last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the wire load model of the library is used,
# which overestimates a block of this size badly.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Scan cells are swapped in by the layout flow, so synthesis must not use
# their scan multiplexer as functional logic.
set_dont_use {
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdfrbp_1
    sg13g2_sdfrbp_2
    sg13g2_sdfrbpq_1
    sg13g2_sdfrbpq_2
    sg13g2_sdfbbp_1
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ============================================================================
# Design rules
# ============================================================================
# Registers keep their names, polarity and number, so that the register
# checks of sign-off and the equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ============================================================================
# Sources and constraints
# ============================================================================
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $handle

read_rtl -top $top {*}$sources
link_design

# The instantiated clock gates stay as written, also one whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $sdc_file

# ============================================================================
# Synthesis
# ============================================================================
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
