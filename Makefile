# dbf_chip build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR ?= build
DESIGN_JSON ?= design.json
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
MODES := func shift bist capture
ORFS_ARGS = DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) BUILD_DIR=$(BUILD_DIR) DESIGN_JSON=$(DESIGN_JSON)

export BUILD_DIR PLATFORM_DIR
# Threads of each OpenROAD session (flow/settings/common.tcl), 6 unless given
export FLOW_THREADS

.PHONY: platform synth floorplan scan pdn place place-timing place-image floorplan-check check-spares clean-pd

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
	@$(SIGN) $@ $(STAMPS)/platform.sig $(DESIGN_JSON) $(RTL_FILES) flow/config.mk constraints/func.sdc flow/synth_report.tcl
$(STAMPS)/floorplan.sig: FORCE $(STAMPS)/synth.sig
	@$(SIGN) $@ $(STAMPS)/synth.sig flow/floorplan.tcl flow/lib.tcl flow/settings/common.tcl flow/settings/floorplan.tcl constraints/func.sdc
$(STAMPS)/scan.sig: FORCE $(STAMPS)/floorplan.sig
	@$(SIGN) $@ $(STAMPS)/floorplan.sig flow/scan.tcl flow/lib.tcl flow/settings/common.tcl constraints/func.sdc
$(STAMPS)/pdn.sig: FORCE $(STAMPS)/scan.sig
	@$(SIGN) $@ $(STAMPS)/scan.sig flow/pdn.tcl flow/lib.tcl flow/settings/common.tcl flow/settings/pdn.tcl constraints/func.sdc
$(STAMPS)/place.sig: FORCE $(STAMPS)/pdn.sig
	@$(SIGN) $@ $(STAMPS)/pdn.sig flow/place.tcl flow/lib.tcl flow/settings/common.tcl flow/settings/floorplan.tcl flow/settings/place.tcl flow/spares.tcl constraints/func.sdc
$(STAMPS)/timing_%.sig: FORCE $(STAMPS)/place.sig
	@$(SIGN) $@ $(STAMPS)/place.sig flow/report_timing.tcl flow/lib.tcl constraints/$*.sdc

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
	NETLIST=$(PD_DIR)/1_synth.v $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PD_DIR)/2_1_floorplan.log

$(PD_DIR)/2_2_scan.odb: $(STAMPS)/scan.sig $(PD_DIR)/2_1_floorplan.odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(PD_DIR)/2_2_scan.log

$(PD_DIR)/2_3_pdn.odb: $(STAMPS)/pdn.sig $(PD_DIR)/2_2_scan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(PD_DIR)/2_3_pdn.log

$(PD_DIR)/3_detail.odb: $(STAMPS)/place.sig $(PD_DIR)/2_3_pdn.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(PD_DIR)/3_place.log

$(PD_DIR)/reports/3_detail_timing_%.txt: $(STAMPS)/timing_%.sig $(PD_DIR)/3_detail.odb
	MODE=$* STAGE=3_detail $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(PD_DIR)/3_timing_$*.log

# Picture of the placed database
place-image: $(PD_DIR)/3_detail.png
$(PD_DIR)/3_detail.png: $(PD_DIR)/3_detail.odb scripts/render_layout.py
	echo 'source flow/lib.tcl; load_stage 3_detail.odb; write_def $(PD_DIR)/3_detail.def' | $(OPENROAD) 
	klayout -b -r scripts/render_layout.py -rd def_file=$(PD_DIR)/3_detail.def -rd out=$@ -rd width=1600 \
	    -rd lefs="$(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_1024x32_c2_bm_bist.lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef)"

# Floorplan targets of the placed database, for CI
floorplan-check: $(PD_DIR)/3_detail.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Spare groups of the placed database, or of another such as 6_final.odb given as SPARES_ODB
SPARES_ODB ?= $(PD_DIR)/3_detail.odb
check-spares: $(SPARES_ODB)
	ODB=$(SPARES_ODB) $(OPENROAD) scripts/check_spares.tcl

clean-pd:
	rm -rf $(PD_DIR) $(BUILD_DIR)/platform

# ---------------------------------------------------------------------------
# Back end: scan stitching, clock trees, routing, fill and GDS, the own checks and the hand-off views
# ---------------------------------------------------------------------------

include flow/backend.mk
include flow/pad_map.mk
include flow/views.mk
include flow/gate_sim.mk

# README picture of the final layout
.PHONY: readme-image
readme-image: $(PD_DIR)/chip.png
$(PD_DIR)/chip.png: $(PD_DIR)/6_final.def scripts/render_chip.py
	klayout -b -r scripts/render_chip.py -rd def_file=$(PD_DIR)/6_final.def -rd out=$@ -rd width=1000 \
	    -rd caption="$(README_CAPTION)" \
	    -rd lefs="$(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_1024x32_c2_bm_bist.lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef)"
README_CAPTION ?= dbf_chip in IHP SG13G2, die 2.95 x 2.32 mm, final layout

# ---------------------------------------------------------------------------
# Landing test and sign-off
#
# Each signoff run gets its own folder, since a run empties it first.
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/dbf_chip.toml
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

.PHONY: ci ci-function ci-early check-weight-cache check-spi-release check-strobe-reset check-geom-write \
        check-rx-fifo check-weight-map signoff signoff-run

ci: ci-function check-weight-cache check-spi-release check-strobe-reset check-geom-write check-rx-fifo \
    check-weight-map place floorplan-check check-spares ci-early

# Weight store against release 1.2's, random traffic on three seeds
check-weight-cache:
	scripts/check_weight_cache.sh $(CHECK_DIR)/weight_cache

# spi_miso low at the start of a transfer after a read that ended on a 1
check-spi-release:
	scripts/check_spi_release.sh $(CHECK_DIR)/spi_release

# Strobes held across rst_n and CTRL.CORE_RESET, and strobes just after them
check-strobe-reset:
	scripts/check_strobe_reset.sh $(CHECK_DIR)/strobe_reset

# GEOM writes during a window: every word rounded with one OUT_SHIFT
check-geom-write:
	scripts/check_geom_write.sh $(CHECK_DIR)/geom_write

# Receive FIFO alone, with skew on each pointer bit across flushes and follows
check-rx-fifo:
	scripts/check_rx_fifo.sh $(CHECK_DIR)/rx_fifo

# Weight words at each slot's edges and in the slot codes past the last slot, combiner idle and enabled
check-weight-map:
	scripts/check_weight_map.sh $(CHECK_DIR)/weight_map

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_ci_function

ci-early: $(PD_DIR)/3_detail.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PD_DIR)/3_detail.odb --out $(BUILD_DIR)/signoff_ci_early

# The own checks, the hand-off views and the pictures run even when the sign-off run fails, and the
# target fails if any of them did.
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) -k backend-checks || status=1; \
	$(MAKE) -k views readme-image clock-tree-image || status=1; \
	exit $$status

signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)
