// ----------------------------------------------------------------------------
// files.f
// RTL sources in compile order
// ----------------------------------------------------------------------------
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_512x64.sv
rtl/sram_256x32_2p.sv
rtl/header_ecc.sv
rtl/link_ingress.sv
rtl/buffer_manager.sv
rtl/bank_arbiter.sv
rtl/header_ecc_gen.sv
rtl/lane_distributor.sv
rtl/output_scheduler.sv
rtl/register_file.sv
rtl/ring_node.sv
rtl/cassowary_agg.sv
