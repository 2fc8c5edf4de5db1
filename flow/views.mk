# Hand-off views of the final layout
#
# Included by the top-level Makefile after flow/backend.mk, whose BACKEND_RUN and BACKEND_THREADS it uses.
# Every view is written from the final database and its files, then read back once by sta or KLayout.

VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_THREADS ?= 6
VIEWS_RUN = VIEWS_DIR=$(VIEWS_DIR) VIEW_THREADS=$(VIEW_THREADS) $(BACKEND_RUN)
VIEWS_STA = VIEWS_DIR=$(VIEWS_DIR) taskset -c $(BACKEND_THREADS) sta -threads $(VIEW_THREADS) -no_init -no_splash -exit

VIEW_LAYOUT := $(addprefix $(VIEWS_DIR)/,dbf_chip.lef dbf_chip.v dbf_chip_pg.v dbf_chip_nominal.spef)
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dbf_chip_$(corner).lib)
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEWS_DIR)/dbf_chip_$(mode).sdc)
VIEW_FILES := $(VIEWS_DIR)/dbf_chip.gds $(VIEW_LAYOUT) $(VIEW_MODELS) $(VIEW_SDCS)
VIEW_READBACK := $(foreach mode,$(MODES),$(VIEWS_DIR)/logs/readback_$(mode).log)

.PHONY: views clean-views

views: $(VIEWS_DIR)/MANIFEST.txt

clean-views:
	rm -rf $(VIEWS_DIR)

# The parasitics come with the final database
$(PD_DIR)/6_final.spef: $(PD_DIR)/6_final.odb

$(VIEWS_DIR)/logs:
	mkdir -p $@

$(VIEWS_DIR)/dbf_chip.gds: $(PD_DIR)/6_final.gds | $(VIEWS_DIR)/logs
	cp $< $@.tmp
	mv $@.tmp $@

$(VIEW_LAYOUT) &: $(PD_DIR)/6_final.odb flow/views/layout.tcl flow/lib.tcl flow/settings/common.tcl | $(VIEWS_DIR)/logs
	$(VIEWS_RUN) flow/views/layout.tcl 2>&1 | tee $(VIEWS_DIR)/logs/layout.log

# One session a corner, with that corner's libraries alone
$(VIEWS_DIR)/dbf_chip_%.lib: $(PD_DIR)/6_final.odb $(PD_DIR)/6_final.spef constraints/func.sdc \
        flow/views/timing_model.tcl flow/lib.tcl flow/settings/common.tcl | $(VIEWS_DIR)/logs
	CORNER=$* $(VIEWS_RUN) flow/views/timing_model.tcl 2>&1 | tee $(VIEWS_DIR)/logs/timing_model_$*.log

$(VIEWS_DIR)/dbf_chip_%.sdc: $(PD_DIR)/6_final.odb constraints/%.sdc flow/views/mode_sdc.tcl flow/lib.tcl \
        flow/settings/common.tcl | $(VIEWS_DIR)/logs
	MODE=$* $(VIEWS_RUN) flow/views/mode_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/logs/sdc_$*.log

# Read-back
$(VIEWS_DIR)/logs/readback_%.log: $(VIEW_LAYOUT) $(VIEW_MODELS) $(VIEWS_DIR)/dbf_chip_%.sdc flow/views/check_timing.tcl
	MODE=$* $(VIEWS_STA) flow/views/check_timing.tcl > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	grep -h "slack\|\[FAIL\]\|ports of\|parasitics on" $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/MANIFEST.txt: $(VIEW_FILES) $(VIEW_READBACK) flow/views/check_views.py
	rm -f $@
	python3 flow/views/check_views.py $(VIEWS_DIR)
