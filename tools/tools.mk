# ----------------------------------------------------------------------------
# tools.mk
# Tool commands and options for the make flow
# ----------------------------------------------------------------------------

# ============================================================================
# Programs
# ============================================================================
SYNTH_EXE  ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE  ?= eqcheck
SIM_EXE    ?= poppy

TOOLS_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Every program of this layer must be installed before a check starts.
.PHONY: check-tools
check-tools:
	@missing=""; \
	for program in $(SYNTH_EXE) $(LAYOUT_EXE) $(EQUIV_EXE) $(SIM_EXE) $(PICTURE_EXE); do \
	    command -v $$program > /dev/null || missing="$$missing $$program"; \
	done; \
	if [ -n "$$missing" ]; then echo "missing programs:$$missing"; exit 1; fi

# ============================================================================
# Synthesis
# ============================================================================
# The script reads its inputs from the environment. The constraints source
# the sign-off helper, which the synthesis reader may only take from its own
# folder.
SYNTH_THREADS ?= 4
SYNTH_RUN = DESIGN_NAME=$(DESIGN) RTL_FILE_LIST=$(RTL_FILE_LIST) FUNC_SDC=$(FUNC_SDC) \
            SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
            $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# ============================================================================
# Layout
# ============================================================================
# The flow runs its stages in the layout tool, which takes OpenROAD's
# commands. Its databases are its own, so other tools get DEF.
LAYOUT_SCRIPT    = $(LAYOUT_EXE) -exit -no_init -threads 4

# The tree builder spends clock skew on setup unless it is bounded. Unbounded,
# it built 0.61 ns of skew and clocked the SRAMs up to 0.58 ns ahead of their
# registers, so the released trees keep all skew within 0.15 ns. The speed
# grade's bank reads need their SRAMs clocked ahead, so its tree may spend up
# to 0.6 ns of skew on the data paths.
# The revision with spare cells keeps a strong root cell, with which its mean
# clk_core arrival stays within 0.1 ns of strip-eco1's. The low-power
# revision takes the release's options: with the strong root its arrival came
# 0.3 ns later than strip-eco1's on the mended RTL (run R45).
LAYOUT_CTS_ARGS_RELEASE = -max_skew 0.15
LAYOUT_CTS_ARGS_GRADE   = -max_skew 0.6 -useful_skew 0.6
LAYOUT_CTS_ARGS_SPARE   = -max_skew 0.15 -root_buf sg13g2_buf_16
LAYOUT_CTS_ARGS  = $(if $(filter $(REVISION),$(GRADE_REVISIONS)),$(LAYOUT_CTS_ARGS_GRADE),$(if $(filter $(REVISION),$(SPARE_REVISIONS)),$(LAYOUT_CTS_ARGS_SPARE),$(LAYOUT_CTS_ARGS_RELEASE)))

# Settings of the layout tool's own, which the floorplan hook reads once and
# the design keeps through every later stage.
LAYOUT_TOOL_SETTINGS = $(TOOLS_DIR)/layout_settings.tcl

LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(LAYOUT_EXE) "LAYOUT_CTS_ARGS=$(LAYOUT_CTS_ARGS)" \
                   LAYOUT_TOOL_SETTINGS=$(LAYOUT_TOOL_SETTINGS)

# ============================================================================
# Pictures
# ============================================================================
# The layout tool draws no pictures, so OpenROAD's GUI draws them from DEF,
# without a display.
PICTURE_EXE ?= openroad
PICTURE_RUN  = QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -gui -exit $(FLOW_ROOT)/flow/pictures.tcl

# ============================================================================
# Equivalence
# ============================================================================
# The reference holds the RTL as word-level cells, the candidate is the last
# netlist of the layout flow. Scan is checked with scan_en held low and the
# scan outputs taken off both sides. With two clocks the pulse rule can't be
# kept, so it is off. The checker refuses paths through a link and inputs in
# its working folder, so it runs in the real folder with its inputs below it.
EQUIV_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

EQUIV_REFERENCE = cd $(FLOW_ROOT) && $(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) \
                  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt \
                  -o $(EQUIV_DIR)/in/reference.v -f $(RTL_FILE_LIST)

EQUIV_CANDIDATE = perl -0pe 's/,\s*scan_out\s*\)/)/; s/\(\s*scan_out\s*,/(/; s/^(\s*)output(\s*\[7:0\]\s*scan_out;)/$$1wire$$2/m' \
                  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/candidate.v

EQUIV_JOB = printf '%s\n' \
    "input_paths:" \
    "  - ['in/reference.v', 'in/reference.v.boxes']" \
    "  - ['in/candidate.v', 'in/reference.v.boxes']" \
    "verilog_design1_top: '$(DESIGN)'" \
    "verilog_design2_top: '$(DESIGN)'" \
    "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: dont_care" \
    "coarse_cells: true" \
    "clock: ['clk_core', 'clk_ring']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "hints: ['in/stages']" \
    "threads: 4" \
    "budget_wall_s: 1800" \
    $(EQUIV_JOB_OPTIONS) \
    "report_json: 'report.json'" \
    "log_file: 'equivalence.log'" > $(EQUIV_DIR)/job.yaml

# Lines that a comparison adds to the job, each quoted.
EQUIV_JOB_OPTIONS ?=

# The spare revision against ECO 1 takes its clock gates as enables. Its
# registers load on every edge of a gate that opens during reset, where ECO 1
# holds them, so the edge at which the reset ends is taken as settled, as the
# recovery checks of the timing sign-off demand.
EQUIV_JOB_OPTIONS_SPARE_ECO1 = "clock_gates: as_enables" "race: hold"

space := $(subst ,, )
comma := ,

# ECO: one round of comparing the released netlist, with the edit so far,
# against the one synthesized from the changed RTL.
ECO_DIFF_RUN = $(TOOLS_DIR)/eco_diff.sh

EQUIV_RUN = cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
            status=$$?; grep "Verdict" run.log; exit $$status

# The same run on a netlist with a planted fault, which passes only on a
# proven difference: exit 1 with the verdict NOT-EQUIVALENT. Equivalent (0),
# no answer (2) and every refusal or crash (3 to 5) fail it. The run shows
# the output where the designs differ and the cells that the checker
# suspects.
EQUIV_RUN_DIFFERENCE = cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; \
            status=$$?; grep -e "Found difference for" -e "diagnosis: points" -e "diagnosis: suspect" -e "Verdict" run.log; \
            if [ $$status -ne 1 ] || ! grep -q "Verdict: NOT-EQUIVALENT (exit 1)" run.log; then \
                echo "no proven difference: the checker ended with exit $$status, a proven difference is exit 1"; \
                exit 1; \
            fi

# ============================================================================
# Simulation checks
# ============================================================================
# The scan shift runs the routed netlist on the kit's cell models with the
# specify blocks off. The SRAM models need FUNCTIONAL without them.
SIM_THREADS    ?= 4
SCAN_SHIFT_SIM  = $(SIM_EXE) sim -nospecify -D FUNCTIONAL -I $(SCAN_DIR) \
                  -f $(SCAN_DIR)/files.f --top scan_shift_tb --threads $(SIM_THREADS)
XCHECK_SIM      = $(SIM_EXE) sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --threads $(SIM_THREADS)

# The power analysis runs the bench's workload on the RTL with a monitor of
# register changes bound into the bench. FUNCTIONAL leaves the timing checks
# out of the SRAM models, as in the sign-off command's bench build.
POWER_SIM_THREADS ?= 3
POWER_MONITOR_SIM  = $(SIM_EXE) sim -D FUNCTIONAL -f $(POWER_DIR)/monitor/files.f --top cassowary_agg_tb \
                     --threads $(POWER_SIM_THREADS) +test=workload +period_ns=8.695

# The spare revision's held data checks bind into the bench's own build.
SPARE_CHECKS_SIM = $(SIM_EXE) sim -D FUNCTIONAL --timescale 1ns/1ps -f $(SPARE_CHECKS_DIR)/files.f \
                   --top cassowary_agg_tb --threads $(SIM_THREADS) --cache $(SPARE_CHECKS_DIR)/cache
