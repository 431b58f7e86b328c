# ----------------------------------------------------------------------------
# eco.mk
# ECO 1 on the routed databases of release 1.0
# ----------------------------------------------------------------------------

# Included from flow.mk. ECO 1 makes every event counter saturate at 0xFFFF
# and sets ID to 0xCA5B. Its RTL and testbench changes are patches, applied
# to a copy of the released sources in the build folder.

ECO_PATCHES = $(wildcard $(FLOW_ROOT)/eco/eco1_*.patch)
ECO_DIR     = $(FLOW_ROOT)/build/eco1
ECO_SOURCE  = $(ECO_DIR)/source
ECO_SYNTH   = $(ECO_DIR)/synth
ECO_EDIT    = $(ECO_DIR)/edit
ECO_SOURCES = $(RELEASE_RTL_FILE_LIST) $(RELEASE_RTL_FILES) $(FLOW_ROOT)/design.json $(FLOW_ROOT)/model/agg_model.sv \
              $(wildcard $(FLOW_ROOT)/tb/*) $(ECO_PATCHES)

.PHONY: eco-source eco-synth eco-edit

# ============================================================================
# Changed sources
# ============================================================================
# The copy's file lists and design description name the copy's files from
# the project's root, where every check runs.
ECO_STAMP_DIR = $(ECO_DIR)/stamps

$(ECO_STAMP_DIR)/source.sha: $(ECO_SOURCES) FORCE
	$(call stamp_inputs)

# Arguments: the copy's folder, its patches in order, and the copy's folder
# from the project's root.
define patched_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(FLOW_ROOT)/rtl $(FLOW_ROOT)/tb $(FLOW_ROOT)/model $(FLOW_ROOT)/design.json $(1)/
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -e 's,^\(-f \)\?\(rtl\|tb\|model\)/,\1$(3)/\2/,' $(1)/rtl/files.f $(1)/tb/files.f
	sed -i -e 's,"\(rtl\|tb\|model\)/,"$(3)/\1/,g' $(1)/design.json
endef

$(ECO_SOURCE)/design.json: $(ECO_STAMP_DIR)/source.sha
	$(call patched_sources,$(ECO_SOURCE),$(ECO_PATCHES),build/eco1/source)

eco-source: $(ECO_SOURCE)/design.json

# ============================================================================
# Synthesis of the changed RTL
# ============================================================================
# The same script as the release, so that the two netlists differ only where
# the RTL does.
$(ECO_STAMP_DIR)/synth.sha: $(ECO_SOURCE)/design.json $(wildcard $(ECO_SOURCE)/rtl/*) $(FUNC_SDC) $(TOOLS_DIR)/synth.tcl FORCE
	$(call stamp_inputs)

$(ECO_SYNTH)/$(DESIGN).v: RTL_FILE_LIST = $(ECO_SOURCE)/rtl/files.f
$(ECO_SYNTH)/$(DESIGN).v: SYNTH_DIR = $(ECO_SYNTH)
$(ECO_SYNTH)/$(DESIGN).v: $(ECO_STAMP_DIR)/synth.sha
	mkdir -p $(ECO_SYNTH)
	$(SYNTH_RUN) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -n 20 $(ECO_SYNTH)/synth.log; exit 1; }

eco-synth: $(ECO_SYNTH)/$(DESIGN).v

# ============================================================================
# Netlist edit
# ============================================================================
# The equivalence checker names the register inputs whose logic changed, the
# edit script copies their new logic into the released netlist, and the two
# are compared again until they are equal. The edit is then proven on the
# synthesized netlists before it touches a layout.
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_ROUNDS  = 6

$(ECO_EDIT)/edit.txt: $(NETLIST) $(ECO_SYNTH)/$(DESIGN).v $(FLOW_ROOT)/scripts/eco_netlist.py \
                      $(TOOLS_DIR)/eco_diff.sh $(TOOLS_DIR)/eco_points.py
	rm -rf $(ECO_EDIT)
	mkdir -p $(ECO_EDIT)
	cp $(NETLIST) $(ECO_EDIT)/patched.v
	: > $(ECO_EDIT)/points.txt
	for round in $$(seq $(ECO_ROUNDS)); do \
	    $(ECO_DIFF_RUN) $(ECO_EDIT)/round_$$round $(ECO_EDIT)/patched.v $(ECO_SYNTH)/$(DESIGN).v \
	        $(ECO_EDIT)/points.txt $(EQUIV_LIBS); \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then \
	        [ -s $(ECO_EDIT)/points.txt ] || { echo "the changed netlist equals the released one"; exit 1; }; \
	        grep -v "^  " $(ECO_EDIT)/summary.txt; \
	        mv $(ECO_EDIT)/edit.tmp $@; exit 0; \
	    fi; \
	    [ $$status -eq 1 ] || exit 1; \
	    python3 $(FLOW_ROOT)/scripts/eco_netlist.py --released $(NETLIST) --changed $(ECO_SYNTH)/$(DESIGN).v \
	        --points $(ECO_EDIT)/points.txt --liberty $(ECO_LIBERTY) --prefix eco1 \
	        --edit $(ECO_EDIT)/edit.tmp --summary $(ECO_EDIT)/summary.txt --patched $(ECO_EDIT)/patched.v \
	        > /dev/null || exit 1; \
	done; \
	echo "the edit did not converge in $(ECO_ROUNDS) rounds"; exit 1

eco-edit: $(ECO_EDIT)/edit.txt

# ============================================================================
# Layout of an ECO revision
# ============================================================================
# The edit is applied to the released routed database, the new cells are
# placed in free sites near their nets with every released cell locked, and
# the touched nets are routed again. Filler cells, the final report with
# extraction and the GDS then follow as in the release.
RELEASED_LAYOUT_DIR = $(FLOW_ROOT)/build/$(RELEASED_REVISION)/results/ihp-sg13g2/$(DESIGN)/$(RELEASED_REVISION)

ifneq ($(filter $(REVISION),$(ECO_REVISIONS)),)

$(RELEASED_LAYOUT_DIR)/6_final.odb:
	$(MAKE) --no-print-directory final REVISION=$(RELEASED_REVISION)

$(STAMP_DIR)/5_2_route.sha: $(RELEASED_LAYOUT_DIR)/6_final.odb $(ECO_EDIT)/edit.txt $(LAYOUT_CONFIG) \
                            $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/netlist_procs.tcl \
                            $(FLOW_ROOT)/flow/route_layers.tcl $(FLOW_ROOT)/flow/fastroute.tcl FORCE
	$(call stamp_inputs)

$(LAYOUT_DIR)/5_2_route.odb: $(STAMP_DIR)/5_2_route.sha
	mkdir -p $(LAYOUT_DIR) $(BUILD_DIR)/reports/ihp-sg13g2/$(DESIGN)/$(REVISION)
	cp $(RELEASED_LAYOUT_DIR)/6_final.sdc $(LAYOUT_DIR)/5_1_grt.sdc
	cp $(RELEASED_LAYOUT_DIR)/scan_chains.txt $(LAYOUT_DIR)/scan_chains.txt
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco > /dev/null \
	    || { tail -n 20 $(BUILD_DIR)/logs/ihp-sg13g2/$(DESIGN)/$(REVISION)/5_2_eco.log; exit 1; }
	grep "^eco:" $(BUILD_DIR)/logs/ihp-sg13g2/$(DESIGN)/$(REVISION)/5_2_eco.log

$(STAMP_DIR)/5_route.sha: $(LAYOUT_DIR)/5_2_route.odb FORCE
	$(call stamp_inputs)

$(LAYOUT_DIR)/5_route.odb: $(STAMP_DIR)/5_route.sha
	$(LAYOUT_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

# The layout picture of the release, and one of the region of the new cells.
$(PICTURE_DIR)/eco.png: $(LAYOUT_DIR)/6_final.odb $(SETTINGS) $(FLOW_ROOT)/flow/pictures.tcl
	mkdir -p $(PICTURE_DIR)
	FLOW_SETTINGS=$(SETTINGS) PICTURE_DEF=$(LAYOUT_DIR)/6_final.def PICTURE_KIND=eco PICTURE_CELLS='eco1_*' \
	PICTURE_FILE=$@ $(PICTURE_RUN) > $(PICTURE_DIR)/eco.log 2>&1 || { tail -n 5 $(PICTURE_DIR)/eco.log; exit 1; }

pictures: $(PICTURE_DIR)/eco.png

endif

# ============================================================================
# Own checks of an ECO revision
# ============================================================================
# The floorplan check reads the routed ECO layout, since an ECO builds no
# placed database, and takes its starting utilization from the released
# floorplan and the cells that the ECO added.
.PHONY: check-floorplan-eco

check-floorplan-eco: $(LAYOUT_DIR)/6_final.odb $(SETTINGS)
	export CHECK_VARS=$(SETTINGS) CHECK_STAGE=eco CHECK_DEF=$(LAYOUT_DIR)/6_final.def \
	    CHECK_RELEASE_FLOORPLAN=$(RELEASED_LAYOUT_DIR)/2_floorplan.def \
	    CHECK_RELEASE_LAYOUT=$(RELEASED_LAYOUT_DIR)/6_final.def; $(CHECK_RUN)

# The routed ECO netlist against the changed RTL, with the same settings as
# the release's equivalence step. ECO_EQUIV_NETLIST proves another netlist.
ECO_EQUIV_NETLIST ?= $(LAYOUT_DIR)/6_final.v

.PHONY: equivalence-eco

equivalence-eco: RTL_FILE_LIST = $(ECO_SOURCE)/rtl/files.f
equivalence-eco: SYNTH_DIR     = $(ECO_SYNTH)
equivalence-eco: EQUIV_NETLIST = $(ECO_EQUIV_NETLIST)
equivalence-eco: EQUIV_DIR     = $(BUILD_DIR)/equivalence
equivalence-eco: $(ECO_EQUIV_NETLIST) $(ECO_SYNTH)/$(DESIGN).v
	$(EQUIV_STEPS)

# The same step on a routed ECO netlist with one planted fault, which must
# end in a proven difference: it shows that the step finds and names a real
# difference, where a netlist that leaves a counter bit wrapping ends without
# a proof (run R22). The fault changes the last gate of bit 0 of
# PORT_A_PACKETS from NAND2 to NOR2 with the same pins, so that the bit takes
# (saturated AND sum) in place of (saturated OR sum). Every register and its
# name stay, and a packet sent from 0 reads 0 in place of 1.
ECO_FAULT_DIR  = $(BUILD_DIR)/equivalence_fault
ECO_FAULT_CELL = eco1_cell_1021
ECO_FAULT_FROM = sg13g2_nand2_1
ECO_FAULT_TO   = sg13g2_nor2_1

.PHONY: equivalence-eco-fault

equivalence-eco-fault: RTL_FILE_LIST = $(ECO_SOURCE)/rtl/files.f
equivalence-eco-fault: SYNTH_DIR     = $(ECO_SYNTH)
equivalence-eco-fault: EQUIV_NETLIST = $(ECO_FAULT_DIR)/faulty.v
equivalence-eco-fault: EQUIV_DIR     = $(ECO_FAULT_DIR)/check
equivalence-eco-fault: EQUIV_RUN     = $(EQUIV_RUN_DIFFERENCE)
equivalence-eco-fault: $(ECO_EQUIV_NETLIST) $(ECO_SYNTH)/$(DESIGN).v
	rm -rf $(ECO_FAULT_DIR)
	mkdir -p $(ECO_FAULT_DIR)
	perl -pe '$$n += s/^(\s*)\Q$(ECO_FAULT_FROM)\E(\s+\Q$(ECO_FAULT_CELL)\E\s)/$$1$(ECO_FAULT_TO)$$2/; END { exit($$n != 1) }' \
	    $(ECO_EQUIV_NETLIST) > $(EQUIV_NETLIST) \
	    || { echo "$(ECO_FAULT_CELL) is not one $(ECO_FAULT_FROM) in $(ECO_EQUIV_NETLIST)"; exit 1; }
	diff $(ECO_EQUIV_NETLIST) $(EQUIV_NETLIST); [ $$? -eq 1 ]
	$(EQUIV_STEPS)
