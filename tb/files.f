// ----------------------------------------------------------------------------
// files.f
// Testbench sources with the RTL and kit models
// ----------------------------------------------------------------------------
-f rtl/files.f
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/sg13g2_slgcp_1.v
model/agg_model.sv
tb/agg_bench_pkg.sv
tb/cassowary_agg_tb.sv
