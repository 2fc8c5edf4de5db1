# Stages after global placement: scan stitching, clock trees, routing, fill, final database and
# GDS; then the own checks of the final layout
#
# Included by the top-level Makefile, whose PD_DIR, STAMPS, SIGN, OPENROAD and FORCE it uses.
# Like the stages before it, each stage reruns only when the hash of its inputs changes.

BACKEND_INPUT ?= 3_detail.odb
BACKEND_COMMON := flow/lib.tcl flow/settings/common.tcl flow/backend/lib.tcl flow/backend/settings.tcl constraints/func.sdc
BACKEND_THREADS ?= 0-5
BACKEND_RUN = taskset -c $(BACKEND_THREADS) $(OPENROAD)
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/dbf_chip
CHECK_DIR := $(BUILD_DIR)/checks

.PHONY: backend stitch cts grt route eco eco2 eco3 eco4 fill final gds final-timing tx-window clock-tree-image backend-checks \
        check-tm2 check-supply check-scan check-xprop check-utilization check-slew check-hold-buffers check-pad-map check-address-nets power-shares power-breakdown clock-tree-report \
        functional-paths-report scan-enable-report clock-groups-report check-spares-final crossing-paths-report \
        power-corners check-supply-corners crosstalk-report clock-rule-report check-scan-capture check-scan-capture-faults

backend: gds
stitch: $(PD_DIR)/3_6_scan_stitch.odb
cts: $(PD_DIR)/4_1_cts.odb
grt: $(PD_DIR)/5_1_grt.odb
route: $(PD_DIR)/5_2_route.odb
eco: $(PD_DIR)/5_3_eco.odb
eco2: $(PD_DIR)/5_3_eco2.odb
eco3: $(PD_DIR)/5_3_eco3.odb
eco4: $(PD_DIR)/5_3_eco4.odb
fill: $(PD_DIR)/5_4_fill.odb
final: $(PD_DIR)/6_final.odb
gds: $(PD_DIR)/6_final.gds

# Stamps
$(STAMPS)/stitch.sig: FORCE $(STAMPS)/place.sig
	@$(SIGN) $@ $(STAMPS)/place.sig flow/backend/scan_stitch.tcl $(BACKEND_COMMON)
$(STAMPS)/cts.sig: FORCE $(STAMPS)/stitch.sig
	@$(SIGN) $@ $(STAMPS)/stitch.sig flow/backend/cts.tcl $(BACKEND_COMMON) /opt/signoff/sdc.tcl
$(STAMPS)/grt.sig: FORCE $(STAMPS)/cts.sig
	@$(SIGN) $@ $(STAMPS)/cts.sig flow/backend/global_route.tcl $(BACKEND_COMMON)
$(STAMPS)/route.sig: FORCE $(STAMPS)/grt.sig
	@$(SIGN) $@ $(STAMPS)/grt.sig flow/backend/detail_route.tcl $(BACKEND_COMMON)
$(STAMPS)/eco.sig: FORCE $(STAMPS)/route.sig
	@$(SIGN) $@ $(STAMPS)/route.sig flow/backend/eco.tcl $(BACKEND_COMMON)
$(STAMPS)/eco2.sig: FORCE $(STAMPS)/eco.sig
	@$(SIGN) $@ $(STAMPS)/eco.sig flow/backend/eco.tcl $(BACKEND_COMMON)
$(STAMPS)/eco3.sig: FORCE $(STAMPS)/eco2.sig
	@$(SIGN) $@ $(STAMPS)/eco2.sig flow/backend/eco.tcl $(BACKEND_COMMON)
$(STAMPS)/eco4.sig: FORCE $(STAMPS)/eco3.sig
	@$(SIGN) $@ $(STAMPS)/eco3.sig flow/backend/eco.tcl $(BACKEND_COMMON)
$(STAMPS)/fill.sig: FORCE $(STAMPS)/eco4.sig
	@$(SIGN) $@ $(STAMPS)/eco4.sig flow/backend/fill_cells.tcl $(BACKEND_COMMON)
$(STAMPS)/final.sig: FORCE $(STAMPS)/fill.sig
	@$(SIGN) $@ $(STAMPS)/fill.sig flow/backend/final.tcl $(BACKEND_COMMON)
$(STAMPS)/gds.sig: FORCE $(STAMPS)/final.sig
	@$(SIGN) $@ $(STAMPS)/final.sig flow/backend/gds.sh flow/backend/active_fill.py flow/backend/metal_fill.py

# Stages
$(PD_DIR)/3_6_scan_stitch.odb: $(STAMPS)/stitch.sig $(PD_DIR)/$(BACKEND_INPUT)
	STAGE_INPUT=$(BACKEND_INPUT) $(BACKEND_RUN) flow/backend/scan_stitch.tcl 2>&1 | tee $(PD_DIR)/3_6_scan_stitch.log

$(PD_DIR)/4_1_cts.odb: $(STAMPS)/cts.sig $(PD_DIR)/3_6_scan_stitch.odb
	$(BACKEND_RUN) flow/backend/cts.tcl 2>&1 | tee $(PD_DIR)/4_1_cts.log

$(PD_DIR)/5_1_grt.odb: $(STAMPS)/grt.sig $(PD_DIR)/4_1_cts.odb
	$(BACKEND_RUN) flow/backend/global_route.tcl 2>&1 | tee $(PD_DIR)/5_1_grt.log

$(PD_DIR)/5_2_route.odb: $(STAMPS)/route.sig $(PD_DIR)/5_1_grt.odb
	$(BACKEND_RUN) flow/backend/detail_route.tcl 2>&1 | tee $(PD_DIR)/5_2_route.log

# The parasitics of the routed database come with it
$(PD_DIR)/5_2_route.spef: $(PD_DIR)/5_2_route.odb

# Four rounds, each on the extraction of the one before. In the clean run of 6121c52 the second
# round's electrical repair put a buf_4 on two weight macros' A_ADDR[7], sized on its estimate of the
# wire (0.687 ns of slew against 0.595 on the extraction), and a register at 303 fF against 300; a
# third round judges them on their own extraction.
$(PD_DIR)/5_3_eco.odb: $(STAMPS)/eco.sig $(PD_DIR)/5_2_route.odb
	ECO_INPUT=5_2_route ECO_OUTPUT=5_3_eco $(BACKEND_RUN) flow/backend/eco.tcl 2>&1 | tee $(PD_DIR)/5_3_eco.log

$(PD_DIR)/5_3_eco2.odb: $(STAMPS)/eco2.sig $(PD_DIR)/5_3_eco.odb
	ECO_INPUT=5_3_eco ECO_OUTPUT=5_3_eco2 $(BACKEND_RUN) flow/backend/eco.tcl 2>&1 | tee $(PD_DIR)/5_3_eco2.log

$(PD_DIR)/5_3_eco3.odb: $(STAMPS)/eco3.sig $(PD_DIR)/5_3_eco2.odb
	ECO_INPUT=5_3_eco2 ECO_OUTPUT=5_3_eco3 $(BACKEND_RUN) flow/backend/eco.tcl 2>&1 | tee $(PD_DIR)/5_3_eco3.log

# A fourth round repairs what the third round's own changes moved. In the eighth clean run the
# third round left hold at -0.031 ns at fast on its extraction, and a fourth round on it +0.111.
$(PD_DIR)/5_3_eco4.odb: $(STAMPS)/eco4.sig $(PD_DIR)/5_3_eco3.odb
	ECO_INPUT=5_3_eco3 ECO_OUTPUT=5_3_eco4 $(BACKEND_RUN) flow/backend/eco.tcl 2>&1 | tee $(PD_DIR)/5_3_eco4.log

$(PD_DIR)/5_4_fill.odb: $(STAMPS)/fill.sig $(PD_DIR)/5_3_eco4.odb
	$(BACKEND_RUN) flow/backend/fill_cells.tcl 2>&1 | tee $(PD_DIR)/5_4_fill.log

# Final database, with its DEF, netlist and parasitics, and the GDS
$(PD_DIR)/6_final.def $(PD_DIR)/6_final.v $(PD_DIR)/6_final.spef: $(PD_DIR)/6_final.odb
$(PD_DIR)/6_final.odb: $(STAMPS)/final.sig $(PD_DIR)/5_4_fill.odb
	$(BACKEND_RUN) flow/backend/final.tcl 2>&1 | tee $(PD_DIR)/6_final.log

$(PD_DIR)/6_final.gds: $(STAMPS)/gds.sig $(PD_DIR)/6_final.odb
	flow/backend/gds.sh $(PD_DIR) 2>&1 | tee $(PD_DIR)/6_gds.log

# Extracted timing in every mode, and the output window against the forwarded clock one corner a session
final-timing: $(PD_DIR)/6_final.odb
	for mode in $(MODES); do \
	    MODE=$$mode $(BACKEND_RUN) flow/backend/report_mode.tcl 2>&1 | tee $(PD_DIR)/6_timing_$$mode.log; \
	done

tx-window: $(PD_DIR)/6_final.odb
	for corner in slow fast; do \
	    CORNER=$$corner STAGE=6_final.odb $(BACKEND_RUN) flow/backend/report_tx_window.tcl; \
	done 2>&1 | tee $(PD_DIR)/reports/6_tx_window.txt

# Picture of the clk tree of the final layout
clock-tree-image: $(PD_DIR)/clock_tree.png
$(PD_DIR)/clock_tree.png: $(PD_DIR)/6_final.odb scripts/dump_clock_tree.tcl scripts/render_clock_tree.py
	STAGE=6_final.odb OUT=$(PD_DIR)/reports/6_clock_tree.txt $(BACKEND_RUN) scripts/dump_clock_tree.tcl
	klayout -b -r scripts/render_clock_tree.py -rd tree=$(PD_DIR)/reports/6_clock_tree.txt -rd out=$@ \
	    -rd width=1000 -rd caption="clk tree of the final layout"

# Own checks of the final layout
backend-checks: check-tm2 check-supply check-scan check-scan-capture check-xprop check-utilization check-slew check-hold-buffers \
                check-pad-map check-bist-gate check-address-nets check-spares-final power-shares power-breakdown \
                clock-tree-report functional-paths-report scan-enable-report crossing-paths-report \
                power-corners check-supply-corners crosstalk-report clock-rule-report

check-tm2: $(PD_DIR)/6_final.gds
	python3 scripts/check_tm2_spacing.py $(PD_DIR)/6_final.gds dbf_chip

check-supply: $(PD_DIR)/6_final.odb
	$(BACKEND_RUN) -python scripts/check_supply_current.py --odb $(PD_DIR)/6_final.odb \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --reports $(SIGNOFF_DIR)

check-scan: $(PD_DIR)/6_final.v
	scripts/check_scan_shift.sh $(PD_DIR)/6_final.v $(PD_DIR)/scan_chains.txt $(CHECK_DIR)/scan_shift

# Random loads, one tester clock pulse each with scan_en low, checked unloads
check-scan-capture: $(PD_DIR)/6_final.v $(PD_DIR)/scan_chains.txt
	scripts/check_scan_capture.sh $(PD_DIR)/6_final.v $(PD_DIR)/scan_chains.txt $(CHECK_DIR)/scan_capture

# Each planted fault must make the capture check fail on wrong bits
check-scan-capture-faults: $(PD_DIR)/6_final.v $(PD_DIR)/scan_chains.txt
	mkdir -p $(CHECK_DIR)
	for fault in gate_sce scan_en_high scan_en_rising; do \
	    if SCAN_CAPTURE_FAULT=$$fault scripts/check_scan_capture.sh $(PD_DIR)/6_final.v $(PD_DIR)/scan_chains.txt \
	        $(CHECK_DIR)/scan_capture_$$fault > $(CHECK_DIR)/scan_capture_$$fault.log 2>&1; then \
	        echo "FAIL: planted fault $$fault passed the scan capture check"; exit 1; \
	    fi; \
	    sed -n "s/^FAIL: scan capture, /planted $$fault seen: /p" $(CHECK_DIR)/scan_capture_$$fault.log | grep . || exit 1; \
	done

check-xprop: $(PD_DIR)/6_final.v
	scripts/check_reset_outputs.sh $(CHECK_DIR)/reset_outputs $(PD_DIR)/6_final.v

check-utilization: $(PD_DIR)/6_final.odb
	STAGE=6_final.odb $(BACKEND_RUN) scripts/check_utilization.tcl

check-slew: $(PD_DIR)/6_final.odb
	status=0; \
	for mode in $(MODES); do \
	    ODB=$(PD_DIR)/6_final.odb SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef MODE=$$mode \
	        $(BACKEND_RUN) scripts/check_data_slew.tcl || status=1; \
	done; \
	exit $$status

# Spare groups of the final layout, each flop's reset and clock traced back through its tree
check-spares-final: $(PD_DIR)/6_final.odb
	ODB=$(PD_DIR)/6_final.odb $(BACKEND_RUN) scripts/check_spares.tcl

# Routed length of the weight macros' address nets against their driver's farthest sink
check-address-nets: $(PD_DIR)/6_final.odb
	$(BACKEND_RUN) -threads 1 -python scripts/check_address_nets.py --odb $(PD_DIR)/6_final.odb \
	    --out $(PD_DIR)/reports/6_address_nets.txt

# Hold buffers by class, at most as many as release 1.3 had
check-hold-buffers: $(PD_DIR)/6_final.odb
	ODB=$(PD_DIR)/6_final.odb OUT=$(PD_DIR)/reports/6_hold_buffer_classes.txt MAX_BUFFERS=764 \
	    $(BACKEND_RUN) scripts/hold_buffer_classes.tcl

# Workload and peak power at each corner by group and supply, on sign-off's parasitics and activity
POWER_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
power-corners: $(PD_DIR)/6_final.odb
	mkdir -p $(PD_DIR)/reports/power_corners
	for corner in $(POWER_CORNERS); do \
	    CORNER=$$corner SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef SIGNOFF=$(SIGNOFF_DIR) \
	        OUT=$(PD_DIR)/reports/power_corners/$$corner.tsv \
	        $(BACKEND_RUN) scripts/report_power_corners.tcl > $(PD_DIR)/reports/power_corners/$$corner.log 2>&1 \
	        || { tail -5 $(PD_DIR)/reports/power_corners/$$corner.log; exit 1; }; \
	done
	python3 scripts/power_corners.py --signoff $(SIGNOFF_DIR) --out $(PD_DIR)/reports/6_power_corners.txt \
	    --scale-out $(PD_DIR)/reports/6_power_corners_scale.txt $(POWER_CORNERS:%=$(PD_DIR)/reports/power_corners/%.tsv)

# Supply check at 1.25 times the highest corner's peak VDD current, with the same limits
check-supply-corners: power-corners
	$(BACKEND_RUN) -python scripts/check_supply_current.py --odb $(PD_DIR)/6_final.odb \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --reports $(SIGNOFF_DIR) \
	    --scale $$(cat $(PD_DIR)/reports/6_power_corners_scale.txt)

# Power by share from sign-off's run, the hold buffers apart
power-shares:
	python3 scripts/power_shares.py $(SIGNOFF_DIR) > $(PD_DIR)/reports/6_power_shares.txt
	cat $(PD_DIR)/reports/6_power_shares.txt

# Core power by clock tree level and gate, register unit, macro access and unit, from sign-off's run
power-breakdown: $(PD_DIR)/6_final.odb
	$(BACKEND_RUN) -threads 4 -python scripts/power_breakdown.py --odb $(PD_DIR)/6_final.odb --signoff $(SIGNOFF_DIR) \
	    --out $(PD_DIR)/reports/6_power_breakdown.txt

# Worst paths with the scan-data and macro BIST pins cut, beside sign-off's figure, in the
# functional and capture modes at each corner
functional-paths-report: $(PD_DIR)/6_final.odb
	status=0; \
	for mode in func capture; do \
	    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	        report=$(PD_DIR)/reports/6_functional_paths_$${mode}_$$corner; \
	        MODE=$$mode CORNER=$$corner SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef OUT=$$report.txt \
	            $(BACKEND_RUN) scripts/report_functional_paths.tcl > $$report.log 2>&1 \
	            && cat $$report.txt || { tail -5 $$report.log; status=1; }; \
	    done; \
	done; \
	exit $$status

# Worst slack with coupling capacitance doubled on late paths and left out on early ones, beside
# the figure on sign-off's parasitics as extracted, in every mode at slow and fast
crosstalk-report: $(PD_DIR)/6_final.odb
	status=0; \
	reports=; \
	for mode in $(MODES); do \
	    for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	        report=$(PD_DIR)/reports/6_crosstalk_$${mode}_$$corner; \
	        rm -f $$report.txt; \
	        MODE=$$mode CORNER=$$corner SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef OUT=$$report.txt \
	            $(BACKEND_RUN) scripts/report_crosstalk_bound.tcl > $$report.log 2>&1 \
	            || { tail -5 $$report.log; status=1; }; \
	        reports="$$reports $$report.txt"; \
	    done; \
	done; \
	python3 scripts/crosstalk_summary.py $$reports > $(PD_DIR)/reports/6_crosstalk_summary.txt || status=1; \
	cat $(PD_DIR)/reports/6_crosstalk_summary.txt; \
	exit $$status

# Spacing rule of the clock nets above the leaf level, and coupling share by class, on sign-off's
# slow parasitics
clock-rule-report: $(PD_DIR)/6_final.odb
	ODB=$(PD_DIR)/6_final.odb SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	    OUT=$(PD_DIR)/reports/6_clock_rule_slow_1p08V_125C.txt $(BACKEND_RUN) scripts/report_clock_rule.tcl

# Paths between clocks in each mode, bounded or synchronous, on sign-off's slow parasitics
crossing-paths-report: $(PD_DIR)/6_final.odb
	status=0; \
	for mode in $(MODES); do \
	    report=$(PD_DIR)/reports/6_crossing_paths_$$mode; \
	    MODE=$$mode CORNER=slow_1p08V_125C SPEF=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef OUT=$$report.txt \
	        $(BACKEND_RUN) scripts/report_crossing_paths.tcl > $$report.log 2>&1 \
	        && sed -n '1,/^$$/p;$$p' $$report.txt || { tail -5 $$report.log; status=1; }; \
	done; \
	exit $$status

# scan_en switching between shift and capture against its tester window, at each corner
scan-enable-report: $(PD_DIR)/6_final.odb
	status=0; \
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    CORNER=$$corner SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef OUT=$(PD_DIR)/reports/6_scan_enable_$$corner.txt \
	        $(BACKEND_RUN) scripts/report_scan_enable.tcl > $(PD_DIR)/reports/6_scan_enable_$$corner.log 2>&1 \
	        && cat $(PD_DIR)/reports/6_scan_enable_$$corner.txt || { tail -5 $(PD_DIR)/reports/6_scan_enable_$$corner.log; status=1; }; \
	done; \
	exit $$status

# clk arrival by group of sinks at each corner, on sign-off's parasitics
clock-tree-report: $(PD_DIR)/6_final.odb
	status=0; \
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    CORNER=$$corner SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef OUT=$(PD_DIR)/reports/6_clock_tree_$$corner.txt \
	        $(BACKEND_RUN) scripts/report_clock_tree.tcl || status=1; \
	done; \
	exit $$status

# clk arrival of the band registers by group and by part of their clock path, at one corner. The
# final layout is read on sign-off's parasitics and any other stage on its own estimate, so that
# CLOCK_GROUPS_STAGE=4_1_cts reports a tree-stage trial.
CLOCK_GROUPS_STAGE ?= 6_final
CLOCK_GROUPS_CORNER ?= slow_1p08V_125C
CLOCK_GROUPS_SPEF ?= $(if $(filter 6_final,$(CLOCK_GROUPS_STAGE)),$(SIGNOFF_DIR)/parasitics/$(CLOCK_GROUPS_CORNER).spef)
clock-groups-report: $(PD_DIR)/$(CLOCK_GROUPS_STAGE).odb
	CORNER=$(CLOCK_GROUPS_CORNER) ODB=$< SPEF=$(CLOCK_GROUPS_SPEF) \
	    OUT=$(PD_DIR)/reports/$(CLOCK_GROUPS_STAGE)_clock_groups_$(CLOCK_GROUPS_CORNER).txt \
	    $(BACKEND_RUN) scripts/report_clock_groups.tcl
