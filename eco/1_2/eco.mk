# Release 1.2: a functional ECO on release 1.1's final database
#
# Release 1.1's RTL, constraints, bench and scripts stay as they are, so that make rebuilds its
# final database. The ECO's changes are the patches in this folder, which eco/make_copy.sh applies
# to a copy of release 1.1's files under the ECO's build folder; the copy gives the ECO's synthesis,
# the constraints that its stages, own checks and views read, and the design list with which its
# own sign-off configuration (signoff/dbf_chip_eco_1_2.toml) runs the bench. The ECO's stages write
# to their own folder, so that release 1.1's files stay as built.
#
# Included by the top-level Makefile ahead of flow/backend.mk, whose own checks take FINAL_DIR and
# FINAL_RUN from here; it uses PD_DIR, STAMPS, SIGN, OPENROAD and FORCE of the top-level Makefile,
# and BACKEND_RUN and BACKEND_COMMON of flow/backend.mk in recipes only.

ECO_BUILD := $(BUILD_DIR)/eco_1_2
ECO_SRC := $(ECO_BUILD)/src
ECO_DIR := $(ECO_BUILD)/dbf_chip
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_CONSTRAINTS := $(ECO_SRC)/constraints
ECO_PATCHES := $(addprefix eco/1_2/,design.patch rtl.patch constraints.patch tb.patch)
ECO_SIGNOFF_CONFIG := signoff/dbf_chip_eco_1_2.toml

# The release's final layout and constraints, which the own checks, the views and the pictures read
FINAL_DIR := $(ECO_DIR)
FINAL_CONSTRAINTS := $(ECO_CONSTRAINTS)
FINAL_RUN = BUILD_DIR=$(ECO_BUILD) CONSTRAINTS=$(FINAL_CONSTRAINTS) FLOORPLAN_RECORD=$(PD_DIR)/reports/2_1_floorplan.txt \
    $(BACKEND_RUN)
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/dbf_chip_eco_1_2

.PHONY: eco-copy synth-eco eco-1.2 final gds

eco-copy: $(ECO_DESIGN)
synth-eco: $(ECO_DIR)/1_synth.v
eco-1.2: $(ECO_DIR)/7_1_eco.odb
final: $(ECO_DIR)/6_final.odb
gds: $(ECO_DIR)/6_final.gds

# Stamps
# The copy is made again when a patch or any file of release 1.1 that it copies changes.
ECO_COPIED = $(shell find rtl constraints tb -type f | sort) design.json
ECO_RTL_FILES = $(shell jq -r '.files[]' $(ECO_DESIGN) 2>/dev/null)
$(ECO_STAMPS)/copy.sig: FORCE
	@$(SIGN) $@ $(ECO_PATCHES) $(ECO_COPIED) eco/make_copy.sh eco/design_list.py
$(ECO_STAMPS)/synth.sig: FORCE $(STAMPS)/platform.sig $(ECO_DESIGN)
	@$(SIGN) $@ $(STAMPS)/platform.sig $(ECO_DESIGN) $(ECO_RTL_FILES) flow/config.mk $(ECO_CONSTRAINTS)/func.sdc \
	    flow/synth_report.tcl
$(ECO_STAMPS)/eco.sig: FORCE $(STAMPS)/final.sig $(ECO_DESIGN)
	@$(SIGN) $@ $(STAMPS)/final.sig eco/1_2/eco.tcl $(BACKEND_COMMON) $(ECO_CONSTRAINTS)/func.sdc
$(ECO_STAMPS)/final.sig: FORCE $(ECO_STAMPS)/eco.sig
	@$(SIGN) $@ $(ECO_STAMPS)/eco.sig flow/backend/final.tcl $(BACKEND_COMMON) $(ECO_CONSTRAINTS)/func.sdc
$(ECO_STAMPS)/gds.sig: FORCE $(ECO_STAMPS)/final.sig
	@$(SIGN) $@ $(ECO_STAMPS)/final.sig flow/backend/gds.sh flow/backend/active_fill.py flow/backend/metal_fill.py

# Patched copy and its design list
$(ECO_DESIGN): $(ECO_STAMPS)/copy.sig
	eco/make_copy.sh $(ECO_SRC) $@ $(ECO_PATCHES)

# Synthesis of the ECO's RTL, which sign-off's equivalence check compares the final netlist with
ECO_ORFS_WORK := $(abspath $(ECO_DIR)/orfs)
ECO_ORFS_ARGS = DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_ORFS_WORK) BUILD_DIR=$(BUILD_DIR) \
    DESIGN_JSON=$(ECO_DESIGN) SDC_FILE=$(abspath $(ECO_CONSTRAINTS)/func.sdc)
$(ECO_DIR)/1_synth.v: $(ECO_STAMPS)/synth.sig $(PLATFORM_DIR)/config.mk
	rm -rf $(ECO_ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile $(ECO_ORFS_ARGS) do-yosys-canonicalize
	$(MAKE) -f $(FLOW_HOME)/Makefile $(ECO_ORFS_ARGS) do-yosys
	cp $(ECO_ORFS_WORK)/results/ihp-sg13g2/dbf_chip/base/1_2_yosys.v $@.tmp
	NETLIST=$@.tmp BUILD_DIR=$(ECO_BUILD) $(OPENROAD) flow/synth_report.tcl
	mv $@.tmp $@

# The ECO on release 1.1's final database, then its final files and GDS
$(ECO_DIR)/7_1_eco.odb: $(ECO_STAMPS)/eco.sig $(PD_DIR)/6_final.odb $(PD_DIR)/6_final.spef
	ECO_START=$(PD_DIR)/6_final $(FINAL_RUN) eco/1_2/eco.tcl 2>&1 | tee $(ECO_DIR)/7_1_eco.log

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb
$(ECO_DIR)/6_final.odb: $(ECO_STAMPS)/final.sig $(ECO_DIR)/7_1_eco.odb
	FINAL_INPUT=7_1_eco $(FINAL_RUN) flow/backend/final.tcl 2>&1 | tee $(ECO_DIR)/6_final.log

$(ECO_DIR)/6_final.gds: $(ECO_STAMPS)/gds.sig $(ECO_DIR)/6_final.odb
	flow/backend/gds.sh $(ECO_DIR) 2>&1 | tee $(ECO_DIR)/6_gds.log
