# Hand-off views of the final layout
#
# Included by the top-level Makefile after flow/backend.mk, whose PD_DIR, BACKEND_RUN,
# BACKEND_THREADS and SIGNOFF_DIR it uses. Every view is written from the final database and its
# files, or copied from the sign-off run on it, then read back once by sta or KLayout.

VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_THREADS ?= 6
VIEWS_RUN = VIEWS_DIR=$(VIEWS_DIR) VIEW_THREADS=$(VIEW_THREADS) $(BACKEND_RUN)
VIEWS_STA = VIEWS_DIR=$(VIEWS_DIR) taskset -c $(BACKEND_THREADS) sta -threads $(VIEW_THREADS) -no_init -no_splash -exit

VIEW_LAYOUT := $(addprefix $(VIEWS_DIR)/,dbf_chip.lef dbf_chip.v dbf_chip_pg.v)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dbf_chip_$(corner).spef)
VIEW_SIDES := early late
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(foreach side,$(VIEW_SIDES),$(VIEWS_DIR)/dbf_chip_$(corner)_$(side).lib))
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEWS_DIR)/dbf_chip_$(mode).sdc)
VIEW_FILES := $(VIEWS_DIR)/dbf_chip.gds $(VIEW_LAYOUT) $(VIEW_SPEFS) $(VIEW_MODELS) $(VIEW_SDCS)
VIEW_READBACK := $(foreach mode,$(MODES),$(VIEWS_DIR)/logs/readback_$(mode).log)

.PHONY: views clean-views

views: $(VIEWS_DIR)/MANIFEST.txt

clean-views:
	rm -rf $(VIEWS_DIR)

$(VIEWS_DIR)/logs:
	mkdir -p $@

$(VIEWS_DIR)/dbf_chip.gds: $(PD_DIR)/6_final.gds | $(VIEWS_DIR)/logs
	cp $< $@.tmp
	mv $@.tmp $@

$(VIEW_LAYOUT) &: $(PD_DIR)/6_final.odb flow/views/layout.tcl flow/lib.tcl flow/settings/common.tcl | $(VIEWS_DIR)/logs
	$(VIEWS_RUN) flow/views/layout.tcl 2>&1 | tee $(VIEWS_DIR)/logs/layout.log

# Parasitics from sign-off
# The SPEFs are sign-off's own, taken only when its copy of the layout is the final database.
# The kit's OpenRCX files ihp-sg13g2.{min,nom,max}.magic.rules are not used, because on this
# layout they give about 2.8 times the capacitance of the rule file that sign-off and the flow
# extract with (IHP_rcx_patterns.rules). The flow's own nominal SPEF is left out as well, since
# it is the same extraction as sign-off's typical corner.
SIGNOFF_LAYOUT := $(SIGNOFF_DIR)/layout/final.odb
SIGNOFF_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_DIR)/parasitics/$(corner).spef)

$(VIEW_SPEFS) &: $(PD_DIR)/6_final.odb $(wildcard $(SIGNOFF_LAYOUT) $(SIGNOFF_SPEFS)) | $(VIEWS_DIR)/logs
	@if [ ! -f $(SIGNOFF_LAYOUT) ]; then \
	    echo "[FAIL] no $(SIGNOFF_LAYOUT): sign-off parasitics are missing; run make signoff" >&2; exit 1; \
	fi
	@if ! cmp -s $(SIGNOFF_LAYOUT) $(PD_DIR)/6_final.odb; then \
	    echo "[FAIL] $(SIGNOFF_LAYOUT) differs from $(PD_DIR)/6_final.odb:" \
	        "sign-off parasitics are from another layout; run make signoff" >&2; \
	    exit 1; \
	fi
	@for spef in $(SIGNOFF_SPEFS); do \
	    if [ ! -s $$spef ]; then \
	        echo "[FAIL] no $$spef: sign-off parasitics are missing; run make signoff" >&2; exit 1; \
	    fi; \
	    if [ $$spef -ot $(SIGNOFF_LAYOUT) ]; then \
	        echo "[FAIL] $$spef is older than $(SIGNOFF_LAYOUT):" \
	            "sign-off parasitics are from another layout; run make signoff" >&2; \
	        exit 1; \
	    fi; \
	done
	@echo "sign-off layout copy matches $(PD_DIR)/6_final.odb"
	for corner in $(VIEW_CORNERS); do \
	    cp $(SIGNOFF_DIR)/parasitics/$$corner.spef $(VIEWS_DIR)/dbf_chip_$$corner.spef.tmp; \
	    mv $(VIEWS_DIR)/dbf_chip_$$corner.spef.tmp $(VIEWS_DIR)/dbf_chip_$$corner.spef; \
	done

# Early and late models
# Liberty holds one table an arc, so each corner has an early and a late model, which a timer
# reads as its minimum and maximum library. One session a corner, with that corner's libraries
# and parasitics alone, measures the arcs of both. The single model of earlier releases is
# removed, so that nobody takes it for one of these.
$(VIEWS_DIR)/dbf_chip_%_early.lib $(VIEWS_DIR)/dbf_chip_%_late.lib: $(PD_DIR)/6_final.odb $(VIEWS_DIR)/dbf_chip_%.spef \
        constraints/func.sdc flow/views/timing_model.tcl flow/views/model_constraints.tcl flow/views/forward_clock_arc.py \
        flow/views/derated_model.py flow/views/miso_three_state.py flow/views/corners.tcl flow/lib.tcl \
        flow/settings/common.tcl | $(VIEWS_DIR)/logs
	rm -f $(VIEWS_DIR)/dbf_chip_$*.lib
	CORNER=$* $(VIEWS_RUN) flow/views/timing_model.tcl 2>&1 | tee $(VIEWS_DIR)/logs/timing_model_$*.log
	python3 flow/views/forward_clock_arc.py $(VIEWS_DIR)/logs/dbf_chip_$*_raw.lib $(VIEWS_DIR)/logs/dbf_chip_$*_clock_arc.lib
	for side in $(VIEW_SIDES); do \
	    python3 flow/views/derated_model.py $(VIEWS_DIR)/logs/dbf_chip_$*_clock_arc.lib $(VIEWS_DIR)/logs/model_arcs_$*.txt \
	        $$side $(VIEWS_DIR)/logs/dbf_chip_$*_$${side}_derated.lib || exit 1; \
	    python3 flow/views/miso_three_state.py $(VIEWS_DIR)/logs/dbf_chip_$*_$${side}_derated.lib \
	        $(VIEWS_DIR)/logs/miso_arcs_$*.txt $(VIEWS_DIR)/dbf_chip_$*_$$side.lib.tmp || exit 1; \
	done
	for side in $(VIEW_SIDES); do mv $(VIEWS_DIR)/dbf_chip_$*_$$side.lib.tmp $(VIEWS_DIR)/dbf_chip_$*_$$side.lib; done

# Early and late arcs from clk to tx_clk and the output bus, and from spi_cs_n to spi_miso
# through its pad enable: the models, the layout under the model's constraints, and the layout as
# sign-off times it, each corner in sessions of its own
ARC_CORNER_FILES = $(foreach session,model layout signoff,$(VIEWS_DIR)/logs/arcs_$(session)_$(1).txt)

$(VIEWS_DIR)/logs/arcs_model_%.txt: $(VIEWS_DIR)/dbf_chip_%_early.lib $(VIEWS_DIR)/dbf_chip_%_late.lib $(VIEWS_DIR)/dbf_chip.v \
        flow/views/forward_arcs.tcl flow/settings/common.tcl | $(VIEWS_DIR)/logs
	CORNER=$* SESSION=model $(VIEWS_STA) flow/views/forward_arcs.tcl > $(VIEWS_DIR)/logs/arcs_model_$*.log 2>&1 \
	    || { cat $(VIEWS_DIR)/logs/arcs_model_$*.log; exit 1; }

$(VIEWS_DIR)/logs/arcs_layout_%.txt: $(PD_DIR)/6_final.odb $(VIEWS_DIR)/dbf_chip_%.spef constraints/func.sdc \
        flow/views/forward_arcs.tcl flow/views/model_constraints.tcl flow/views/corners.tcl flow/lib.tcl \
        flow/settings/common.tcl | $(VIEWS_DIR)/logs
	CORNER=$* SESSION=layout $(VIEWS_RUN) flow/views/forward_arcs.tcl > $(VIEWS_DIR)/logs/arcs_layout_$*.log 2>&1 \
	    || { cat $(VIEWS_DIR)/logs/arcs_layout_$*.log; exit 1; }

$(VIEWS_DIR)/logs/arcs_signoff_%.txt: $(PD_DIR)/6_final.odb $(VIEWS_DIR)/dbf_chip_%.spef constraints/func.sdc \
        flow/views/forward_arcs.tcl flow/views/corners.tcl flow/lib.tcl flow/settings/common.tcl | $(VIEWS_DIR)/logs
	CORNER=$* SESSION=signoff $(VIEWS_RUN) flow/views/forward_arcs.tcl > $(VIEWS_DIR)/logs/arcs_signoff_$*.log 2>&1 \
	    || { cat $(VIEWS_DIR)/logs/arcs_signoff_$*.log; exit 1; }

$(VIEWS_DIR)/logs/arc_table.txt: $(foreach corner,$(VIEW_CORNERS),$(call ARC_CORNER_FILES,$(corner))) flow/views/arc_table.py
	python3 flow/views/arc_table.py $(VIEWS_DIR) $(SIGNOFF_DIR) > $@.tmp
	cat $@.tmp
	mv $@.tmp $@

# Slack at the SPI pins and spi_miso's enable and release times in func and bist, from sign-off's parasitics
SPI_MODES := func bist
PORT_TIMING := $(foreach mode,$(SPI_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/logs/port_timing_$(mode)_$(corner).txt))

$(VIEWS_DIR)/logs/port_timing_%.txt: $(PD_DIR)/6_final.odb $(VIEW_SPEFS) flow/views/port_timing.tcl \
        flow/views/corners.tcl flow/lib.tcl flow/settings/common.tcl $(foreach mode,$(SPI_MODES),constraints/$(mode).sdc) \
        | $(VIEWS_DIR)/logs
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) $(VIEWS_RUN) \
	    flow/views/port_timing.tcl > $(VIEWS_DIR)/logs/port_timing_$*.log 2>&1 || { cat $(VIEWS_DIR)/logs/port_timing_$*.log; exit 1; }

$(VIEWS_DIR)/logs/spi_slack.txt: $(PORT_TIMING)
	cat $^ > $@.tmp
	cat $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/dbf_chip_%.sdc: $(PD_DIR)/6_final.odb constraints/%.sdc flow/views/mode_sdc.tcl flow/lib.tcl \
        flow/settings/common.tcl | $(VIEWS_DIR)/logs
	MODE=$* $(VIEWS_RUN) flow/views/mode_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/logs/sdc_$*.log

# Read-back
$(VIEWS_DIR)/logs/readback_%.log: $(VIEW_LAYOUT) $(VIEW_SPEFS) $(VIEW_MODELS) $(VIEWS_DIR)/dbf_chip_%.sdc \
        flow/views/check_timing.tcl flow/views/corners.tcl
	MODE=$* $(VIEWS_STA) flow/views/check_timing.tcl > $@.tmp 2>&1 || { cat $@.tmp; exit 1; }
	grep -h "slack\|\[FAIL\]\|ports of\|parasitics on\|tx_clk arc" $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/MANIFEST.txt: $(VIEW_FILES) $(VIEW_READBACK) $(VIEWS_DIR)/logs/arc_table.txt $(VIEWS_DIR)/logs/spi_slack.txt \
        flow/views/check_views.py
	rm -f $@
	python3 flow/views/check_views.py $(VIEWS_DIR) $(MODES)
