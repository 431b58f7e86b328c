# ----------------------------------------------------------------------------
# scan.mk
# Scan shift and unknown-output checks
# ----------------------------------------------------------------------------

.PHONY: scan-shift xcheck

SRAM_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS    = $(addprefix $(SRAM_MODEL_DIR)/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CLOCK_GATE_MODEL = $(FLOW_ROOT)/tb/sg13g2_slgcp_1.v

# ============================================================================
# Scan shift on the routed netlist
# ============================================================================
# Every chain is traced from its scan input to its scan output and compared
# with the chain report of the stitching step. The simulation then shifts a
# pattern through all chains at once and expects it at each scan output after
# the reported length, so a chain that was rewired fails both parts.
SCAN_DIR          ?= $(BUILD_DIR)/scan_shift
SCAN_NETLIST      ?= $(LAYOUT_DIR)/6_final.v
SCAN_CHAIN_REPORT ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_CELL_LIBRARY  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SCRIPT        = python3 $(FLOW_ROOT)/scripts/scan_shift/scan_shift.py

scan-shift:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(SCAN_SCRIPT) cells --library $(SCAN_CELL_LIBRARY)/sg13g2_stdcell.v --out $(SCAN_DIR)/cells.v
	$(SCAN_SCRIPT) prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_REPORT) --out $(SCAN_DIR) \
	    > $(SCAN_DIR)/prepare.log
	printf '%s\n' $(SCAN_DIR)/cells.v $(SCAN_CELL_LIBRARY)/sg13g2_udp.v $(CLOCK_GATE_MODEL) \
	    $(SRAM_MODELS) $(SCAN_NETLIST) $(FLOW_ROOT)/scripts/scan_shift/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	cd $(FLOW_ROOT) && $(SCAN_SHIFT_SIM) > $(SCAN_DIR)/sim.log 2>&1; echo $$? > $(SCAN_DIR)/sim.status
	$(SCAN_SCRIPT) verdict --out $(SCAN_DIR)

# ============================================================================
# Unknown control outputs after reset
# ============================================================================
# Control outputs: link ready and credit, port valid, start and end, ring
# ready, valid and interrupt. Data outputs may be unknown while their valid
# is low. Another file list (XCHECK_FILE_LIST) checks a changed copy of the
# RTL.
XCHECK_DIR       ?= $(FLOW_ROOT)/build/xcheck/run
XCHECK_FILE_LIST ?= $(FLOW_ROOT)/rtl/files.f

xcheck:
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' "-f $(XCHECK_FILE_LIST)" $(SRAM_MODELS) $(CLOCK_GATE_MODEL) \
	    $(FLOW_ROOT)/scripts/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@cd $(FLOW_ROOT) && $(XCHECK_SIM) > $(XCHECK_DIR)/sim.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|xcheck done)" $(XCHECK_DIR)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q "^xcheck done: .* 0 outputs failed" $(XCHECK_DIR)/sim.log; then \
	    echo "FAIL xcheck: simulation exit status $$status, see $(XCHECK_DIR)/sim.log"; exit 1; \
	fi; \
	echo "PASS xcheck: no control output unknown after reset"
