# dbf_chip build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR ?= build
# The layout of release 1.2 is an ECO on release 1.1's, so the implementation stages read
# release 1.1's RTL and only sign-off's synthesis reads the current one.
DESIGN_JSON ?= flow/release_1_1.json
BASE_CONSTRAINTS := constraints/release_1_1
RELEASE_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

.PHONY: all
all: place

# ---------------------------------------------------------------------------
# Physical design: synthesis to placement
#
# Each stage keeps a stamp with the hash of its inputs and reruns only when
# that hash changes. A stage's inputs include the stamp of the stage before it.
# ---------------------------------------------------------------------------

PD_DIR := $(BUILD_DIR)/dbf_chip
STAMPS := $(PD_DIR)/stamps
PLATFORM_DIR := $(abspath $(BUILD_DIR)/platform/ihp-sg13g2)
ORFS_WORK := $(abspath $(PD_DIR)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/dbf_chip/base
RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
SIGN := flow/signature.sh
OPENROAD := openroad -no_init -exit
BASE_OPENROAD = CONSTRAINTS=$(BASE_CONSTRAINTS) $(OPENROAD)
MODES := func shift bist
ORFS_ARGS = DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) BUILD_DIR=$(BUILD_DIR) DESIGN_JSON=$(DESIGN_JSON) \
    CONSTRAINTS=$(BASE_CONSTRAINTS)

export BUILD_DIR PLATFORM_DIR

.PHONY: platform synth floorplan scan pdn place place-timing place-image floorplan-check clean-pd

platform: $(PLATFORM_DIR)/config.mk
synth: $(PD_DIR)/1_synth.v
floorplan: $(PD_DIR)/2_1_floorplan.odb
scan: $(PD_DIR)/2_2_scan.odb
pdn: $(PD_DIR)/2_3_pdn.odb
place: $(PD_DIR)/3_detail.odb place-timing
place-timing: $(foreach mode,$(MODES),$(PD_DIR)/reports/3_detail_timing_$(mode).txt)

# Stamps
FORCE:
.SECONDARY: $(foreach mode,$(MODES),$(STAMPS)/timing_$(mode).sig)
$(STAMPS)/platform.sig: FORCE
	@$(SIGN) $@ flow/make_platform.sh
$(STAMPS)/synth.sig: FORCE $(STAMPS)/platform.sig
	@$(SIGN) $@ $(STAMPS)/platform.sig $(DESIGN_JSON) $(RTL_FILES) flow/config.mk $(BASE_CONSTRAINTS)/func.sdc flow/synth_report.tcl
$(STAMPS)/floorplan.sig: FORCE $(STAMPS)/synth.sig
	@$(SIGN) $@ $(STAMPS)/synth.sig flow/floorplan.tcl flow/lib.tcl flow/settings/common.tcl flow/settings/floorplan.tcl $(BASE_CONSTRAINTS)/func.sdc
$(STAMPS)/scan.sig: FORCE $(STAMPS)/floorplan.sig
	@$(SIGN) $@ $(STAMPS)/floorplan.sig flow/scan.tcl flow/lib.tcl flow/settings/common.tcl $(BASE_CONSTRAINTS)/func.sdc
$(STAMPS)/pdn.sig: FORCE $(STAMPS)/scan.sig
	@$(SIGN) $@ $(STAMPS)/scan.sig flow/pdn.tcl flow/lib.tcl flow/settings/common.tcl flow/settings/pdn.tcl $(BASE_CONSTRAINTS)/func.sdc
$(STAMPS)/place.sig: FORCE $(STAMPS)/pdn.sig
	@$(SIGN) $@ $(STAMPS)/pdn.sig flow/place.tcl flow/lib.tcl flow/settings/common.tcl flow/settings/floorplan.tcl flow/settings/place.tcl $(BASE_CONSTRAINTS)/func.sdc
$(STAMPS)/timing_%.sig: FORCE $(STAMPS)/place.sig
	@$(SIGN) $@ $(STAMPS)/place.sig flow/report_timing.tcl flow/lib.tcl $(BASE_CONSTRAINTS)/$*.sdc

# Run-time platform with the SRAM views
$(PLATFORM_DIR)/config.mk: $(STAMPS)/platform.sig
	flow/make_platform.sh $(PLATFORM_DIR)

# Synthesis in ORFS, then the cell count and area without buffers and ties
$(PD_DIR)/1_synth.v: $(STAMPS)/synth.sig $(PLATFORM_DIR)/config.mk
	rm -rf $(ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile $(ORFS_ARGS) do-yosys-canonicalize
	$(MAKE) -f $(FLOW_HOME)/Makefile $(ORFS_ARGS) do-yosys
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	NETLIST=$@.tmp $(OPENROAD) flow/synth_report.tcl
	mv $@.tmp $@

$(PD_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan.sig $(PD_DIR)/1_synth.v
	NETLIST=$(PD_DIR)/1_synth.v $(BASE_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PD_DIR)/2_1_floorplan.log

$(PD_DIR)/2_2_scan.odb: $(STAMPS)/scan.sig $(PD_DIR)/2_1_floorplan.odb
	$(BASE_OPENROAD) flow/scan.tcl 2>&1 | tee $(PD_DIR)/2_2_scan.log

$(PD_DIR)/2_3_pdn.odb: $(STAMPS)/pdn.sig $(PD_DIR)/2_2_scan.odb
	$(BASE_OPENROAD) flow/pdn.tcl 2>&1 | tee $(PD_DIR)/2_3_pdn.log

$(PD_DIR)/3_detail.odb: $(STAMPS)/place.sig $(PD_DIR)/2_3_pdn.odb
	$(BASE_OPENROAD) flow/place.tcl 2>&1 | tee $(PD_DIR)/3_place.log

$(PD_DIR)/reports/3_detail_timing_%.txt: $(STAMPS)/timing_%.sig $(PD_DIR)/3_detail.odb
	MODE=$* STAGE=3_detail $(BASE_OPENROAD) flow/report_timing.tcl 2>&1 | tee $(PD_DIR)/3_timing_$*.log

# Synthesis of the current RTL, which sign-off's equivalence check compares the ECO's netlist with
RELEASE_RTL_FILES = $(shell jq -r '.files[]' $(RELEASE_JSON) 2>/dev/null)
RELEASE_ORFS_WORK := $(abspath $(PD_DIR)/orfs_1_2)
RELEASE_ORFS_ARGS = DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(RELEASE_ORFS_WORK) BUILD_DIR=$(BUILD_DIR) \
    DESIGN_JSON=$(RELEASE_JSON) CONSTRAINTS=constraints

.PHONY: synth-1.2
synth-1.2: $(PD_DIR)/1_synth_1_2.v
$(STAMPS)/synth_1_2.sig: FORCE $(STAMPS)/platform.sig
	@$(SIGN) $@ $(STAMPS)/platform.sig $(RELEASE_JSON) $(RELEASE_RTL_FILES) flow/config.mk constraints/func.sdc flow/synth_report.tcl
$(PD_DIR)/1_synth_1_2.v: $(STAMPS)/synth_1_2.sig $(PLATFORM_DIR)/config.mk
	rm -rf $(RELEASE_ORFS_WORK)
	$(MAKE) -f $(FLOW_HOME)/Makefile $(RELEASE_ORFS_ARGS) do-yosys-canonicalize
	$(MAKE) -f $(FLOW_HOME)/Makefile $(RELEASE_ORFS_ARGS) do-yosys
	cp $(RELEASE_ORFS_WORK)/results/ihp-sg13g2/dbf_chip/base/1_2_yosys.v $@.tmp
	NETLIST=$@.tmp REPORT=1_synth_1_2 $(OPENROAD) flow/synth_report.tcl
	mv $@.tmp $@

# Picture of the placed database
place-image: $(PD_DIR)/3_detail.png
$(PD_DIR)/3_detail.png: $(PD_DIR)/3_detail.odb scripts/render_layout.py
	echo 'source flow/lib.tcl; load_stage 3_detail.odb; write_def $(PD_DIR)/3_detail.def' | $(OPENROAD) 
	klayout -b -r scripts/render_layout.py -rd def_file=$(PD_DIR)/3_detail.def -rd out=$@ -rd width=1600 \
	    -rd lefs="$(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_1024x32_c2_bm_bist.lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef)"

# Floorplan targets of the placed database, for CI
floorplan-check: $(PD_DIR)/3_detail.odb
	$(OPENROAD) scripts/check_floorplan.tcl

clean-pd:
	rm -rf $(PD_DIR) $(BUILD_DIR)/platform

# ---------------------------------------------------------------------------
# Back end: scan stitching, clock trees, routing, fill, GDS and own checks
# ---------------------------------------------------------------------------

include flow/backend.mk
include flow/pad_map.mk
include flow/views.mk
include flow/gate_sim.mk

# README picture of the final layout
.PHONY: readme-image
readme-image: $(PD_DIR)/chip.png
ECO_CELLS = $(shell awk '/^(cells_added|start_cells_changed) / {for (i = 3; i <= NF; i++) print $$i}' $(PD_DIR)/reports/7_1_eco.txt)
$(PD_DIR)/chip.png: $(PD_DIR)/6_final.def $(PD_DIR)/7_1_eco.odb scripts/render_chip.py
	klayout -b -r scripts/render_chip.py -rd def_file=$(PD_DIR)/6_final.def -rd out=$@ -rd width=1000 \
	    -rd caption="$(README_CAPTION)" -rd marks="$(ECO_CELLS)" \
	    -rd lefs="$(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_1024x32_c2_bm_bist.lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef)"
README_CAPTION ?= dbf_chip in IHP SG13G2, die 2.95 x 2.32 mm, final layout, cells of the release 1.2 ECO ringed

# ---------------------------------------------------------------------------
# Landing test and sign-off
#
# Each signoff run gets its own folder, since a run empties it first.
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/dbf_chip.toml
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

.PHONY: ci ci-function ci-early signoff signoff-run

ci: ci-function place floorplan-check ci-early

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_ci_function

# The placed database is release 1.1's, the start of the ECO, so the current constraints are
# judged on the synthesis of the current RTL.
ci-early: $(PD_DIR)/1_synth_1_2.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PD_DIR)/1_synth_1_2.v --out $(BUILD_DIR)/signoff_ci_early

# The own checks and the hand-off views run even when the sign-off run fails, and the target
# fails if any of them did.
signoff: gds $(PD_DIR)/1_synth_1_2.v
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) -k backend-checks || status=1; \
	$(MAKE) -k views readme-image clock-tree-image || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
