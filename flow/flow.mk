FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/quay_nms/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/quay_nms/$(FLOW_VARIANT)
OPENROAD_RUN = openroad -exit -no_init -threads $(NUM_CORES)

# The platform resets DONT_USE_CELLS, so the flow's list is given on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan place-global place ci-place check-floorplan early place-report

# The strip's floorplan and placement are built by the strip- targets below; the flow's own targets would build
# its floorplan again from the copied 2_1_floorplan.odb, with no strip (design review S-4).
STRIP_GUARD = @if [ "$(FLOW_VARIANT)" = strip ]; then echo "use the strip- targets for FLOW_VARIANT=strip"; exit 1; fi

synth:
	$(STRIP_GUARD)
	$(ORFS) synth
	grep -E " cells$$|Chip area" $(FLOW_REPORTS)/synth_stat.txt

# The die size follows the synthesised netlist and the sizing scripts. die.mk is replaced only when its content
# changes, and the flow's floorplan, which does not depend on it or on the floorplan scripts, is then removed.
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
floorplan: synth
	$(STRIP_GUARD)
	if [ ! -s $(FLOW_WORK)/die.mk -o $(FLOW_RESULTS)/1_synth.odb -nt $(FLOW_WORK)/die.mk \
	    -o flow/size_die.tcl -nt $(FLOW_WORK)/die.mk -o flow/strip_width.tcl -nt $(FLOW_WORK)/die.mk ]; then \
	    SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb DIE_MK=$(FLOW_WORK)/die.mk.new $(OPENROAD_RUN) flow/size_die.tcl || exit 1; \
	    if cmp -s $(FLOW_WORK)/die.mk.new $(FLOW_WORK)/die.mk; then \
	        rm $(FLOW_WORK)/die.mk.new; touch $(FLOW_WORK)/die.mk; \
	    else \
	        mv $(FLOW_WORK)/die.mk.new $(FLOW_WORK)/die.mk; rm -f $(FLOW_RESULTS)/2_1_floorplan.odb; \
	    fi; \
	fi
	for script in $(FLOORPLAN_SCRIPTS); do \
	    if [ $$script -nt $(FLOW_RESULTS)/2_1_floorplan.odb ]; then rm -f $(FLOW_RESULTS)/2_1_floorplan.odb; fi; \
	done
	$(ORFS) floorplan

place-global: floorplan
	$(STRIP_GUARD)
	$(ORFS) place

# The flow's tree step reads 3_place.odb, which the flow copies from detailed placement before any repair. The
# repaired database takes its place, so that the tree starts from repaired timing.
place: place-global
	$(STRIP_GUARD)
	$(ORFS) place_repair_timing
	cp -p $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb

ci-place: place-global
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD_RUN) scripts/check_place.tcl

check-floorplan: place-global
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl

early: place-global
	signoff run signoff/quay_nms.toml -j $(NUM_CORES) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

place-report: place
	PLACED_ODB=$(FLOW_RESULTS)/3_6_place_repair_timing.odb $(OPENROAD_RUN) scripts/report_timing_units.tcl \
	    | tee $(FLOW_REPORTS)/placed_timing.txt
	PLACED_ODB=$(FLOW_RESULTS)/3_6_place_repair_timing.odb FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl | tee $(FLOW_REPORTS)/placed_floorplan.txt || true
	echo "write_def $(FLOW_RESULTS)/3_place.def" > $(FLOW_WORK)/write_def.tcl
	$(OPENROAD_RUN) -db $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_WORK)/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_RESULTS)/3_place.def $(FLOW_REPORTS)/placed.png

.PHONY: global-route
global-route: place
	$(ORFS) cts
	$(ORFS) grt

.PHONY: route final
ROUTE_CORES ?= 14
route: global-route
	$(ORFS) route NUM_CORES=$(ROUTE_CORES)

final: route
	$(ORFS) finish

# OWN LAYOUT CHECKS
# The feed points are committed as signoff/feed_points-$(FLOW_VARIANT).toml; feed-points writes them afresh and
# check-feed-points holds the committed file to the database's M7 pins.
.PHONY: feed-points check-feed-points check-layout clock-tree-report check-bad-inputs
feed-points:
	LAYOUT_ODB=$(FLOW_RESULTS)/2_floorplan.odb SOURCES_TOML=signoff/feed_points-$(FLOW_VARIANT).toml \
	    $(OPENROAD_RUN) scripts/feed_points.tcl

check-feed-points:
	LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_TOML=signoff/feed_points-$(FLOW_VARIANT).toml \
	    $(OPENROAD_RUN) scripts/feed_points.tcl

LAYOUT_STAGE ?= 6_final
check-layout:
	LAYOUT_ODB=$(FLOW_RESULTS)/$(LAYOUT_STAGE).odb VARIANT=$(FLOW_VARIANT) $(OPENROAD_RUN) scripts/check_layout.tcl

clock-tree-report:
	set -o pipefail; for corner in slow fast; do \
	    CORNER=$$corner LAYOUT_ODB=$(FLOW_RESULTS)/$(LAYOUT_STAGE).odb $(OPENROAD_RUN) scripts/report_clock_tree.tcl \
	        | tee $(FLOW_REPORTS)/clock_tree_$$corner.txt || exit 1; \
	done

# The density report is a report only. The 60% region rule is held by check_floorplan.tcl.
.PHONY: density-report
DENSITY_DIR = $(FLOW_REPORTS)/density_$(LAYOUT_STAGE)
density-report:
	mkdir -p $(DENSITY_DIR)
	set -o pipefail; LAYOUT_ODB=$(FLOW_RESULTS)/$(LAYOUT_STAGE).odb VARIANT=$(FLOW_VARIANT) DENSITY_DIR=$(DENSITY_DIR) \
	    openroad -exit -no_init -threads 1 scripts/report_density.tcl | tee $(DENSITY_DIR)/report.txt
	$(PYTHON_EXE) scripts/density_map.py $(DENSITY_DIR)

check-bad-inputs:
	bash tests/checks/run_bad_inputs.sh

# HAND-OFF VIEWS
# VARIANT from the command line names the outline as it does for sign-off, otherwise FLOW_VARIANT does. The
# two corners run side by side, each in its own session, since with both loaded the FF model gets the SS
# clock-to-output.
VIEW_VARIANT = $(if $(filter command line,$(origin VARIANT)),$(VARIANT),$(FLOW_VARIANT))
VIEW_RESULTS = $(FLOW_WORK)/results/asap7/quay_nms/$(VIEW_VARIANT)
VIEW_DIR = build/views/$(VIEW_VARIANT)
VIEW_RUN = VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_DIR=$(VIEW_DIR) FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init -threads 2
.PHONY: views
views:
	test -f $(VIEW_RESULTS)/6_final.odb -a -f $(VIEW_RESULTS)/6_final.gds
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)/logs
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/quay_nms.gds
	$(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' > $(VIEW_DIR)/logs/libs_SS.txt
	$(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p' > $(VIEW_DIR)/logs/libs_FF.txt
	test -s $(VIEW_DIR)/logs/libs_SS.txt -a -s $(VIEW_DIR)/logs/libs_FF.txt
	pids=""; for corner in SS FF; do \
	    VIEW_CORNER=$$corner VIEW_LIBS="$$(cat $(VIEW_DIR)/logs/libs_$$corner.txt)" $(VIEW_RUN) \
	        scripts/views/timing_views.tcl > $(VIEW_DIR)/logs/timing_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	grep -h "^timing_views: .* complete" $(VIEW_DIR)/logs/timing_SS.log $(VIEW_DIR)/logs/timing_FF.log
	$(VIEW_RUN) scripts/views/layout_views.tcl > $(VIEW_DIR)/logs/layout.log 2>&1
	for mode in func shift; do \
	    VIEW_MODE=$$mode VIEW_LIBS="$$(cat $(VIEW_DIR)/logs/libs_SS.txt)" $(VIEW_RUN) \
	        scripts/views/handoff_sdc.tcl > $(VIEW_DIR)/logs/sdc_$$mode.log 2>&1 || exit 1; \
	done
	set -o pipefail; LAYOUT_ODB=$(VIEW_RESULTS)/6_final.odb ABSTRACT_LEF=$(VIEW_DIR)/quay_nms.lef \
	    openroad -exit -no_init -threads 2 scripts/views/check_abstract.tcl | tee $(VIEW_DIR)/logs/check_abstract.txt
	set -o pipefail; $(PYTHON) scripts/views/model_summary.py $(VIEW_DIR)/quay_nms_SS.lib $(VIEW_DIR)/quay_nms_FF.lib \
	    | tee $(VIEW_DIR)/logs/model_summary.txt
	grep -h "^mean arrival" $(VIEW_DIR)/logs/timing_SS.log $(VIEW_DIR)/logs/timing_FF.log

# SCAN SHIFT
SCAN_ODB ?= $(FLOW_RESULTS)/6_final.odb
.PHONY: scan-shift scan-broken-chain
scan-shift:
	bash tests/scan/run_scan_shift.sh $(SCAN_ODB)

scan-broken-chain:
	bash tests/scan/run_broken_chain.sh $(SCAN_ODB)

# TIMING ECO
# Repairs what is left on the routed database (flow/eco.tcl), then makes the final report and GDS again.
.PHONY: eco
eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) do-6_report do-gds

# ROUTED ECO, SECOND PASS
# Splits nets with a slew or capacitance miss on extracted parasitics and routes again the changed nets and those
# that carry a router marker, starting from every other net's wires (flow/eco_route.tcl). A clean database is kept
# as it is. The final report and GDS are made again whenever 6_1_fill.odb is newer than them, so that a pass that
# wrote the database and then failed is finished by the next make.
.PHONY: eco-route
eco-route:
	rm -f $(FLOW_RESULTS)/eco_route_before.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_route_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	if [ ! -f $(FLOW_RESULTS)/6_final.odb -o ! -f $(FLOW_RESULTS)/6_final.gds \
	    -o $(FLOW_RESULTS)/6_1_fill.odb -nt $(FLOW_RESULTS)/6_final.odb ]; then $(ORFS) do-6_report do-gds; fi

# STRIP VARIANT
# The strip is an ECO on the base's database after the tree. Its stages call the flow's do- targets, which
# neither check nor rebuild the synthesis and floorplan results that the strip takes over from the base.
STRIP_BASE = $(FLOW_WORK)/results/asap7/quay_nms/base
STRIP_RESULTS = $(FLOW_WORK)/results/asap7/quay_nms/strip
STRIP_REPORTS = $(FLOW_WORK)/reports/asap7/quay_nms/strip
STRIP_ORFS = $(ORFS) FLOW_VARIANT=strip
# Every strip result also depends on the scripts that its step runs (design review S-4), so that an edit to one
# of them builds the step again.
STRIP_COMMON = flow/config.mk constraints/flow.sdc constraints/func.sdc constraints/environment.sdc \
	constraints/reset.sdc constraints/crossings.sdc
STRIP_TAKEN = 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc clock_period.txt \
	clock_gates.txt 2_1_floorplan.odb 2_1_floorplan.sdc 2_floorplan.sdc scan_chains.txt
.PHONY: strip-floorplan strip-place strip-place-report strip-cts strip-global-route strip-route strip-final

strip-floorplan: $(STRIP_RESULTS)/2_floorplan.odb
$(STRIP_RESULTS)/2_floorplan.odb: $(STRIP_BASE)/4_cts.odb $(STRIP_BASE)/2_floorplan.odb flow/strip_floorplan.tcl \
		flow/strip_outline.tcl flow/strip_width.tcl flow/outline.tcl flow/pdn.tcl $(STRIP_COMMON)
	mkdir -p $(STRIP_RESULTS) $(STRIP_REPORTS) $(FLOW_WORK)/objects/asap7/quay_nms
	cp -p $(addprefix $(STRIP_BASE)/,$(STRIP_TAKEN)) $(STRIP_RESULTS)/
	cp -p $(FLOW_WORK)/reports/asap7/quay_nms/base/synth_stat.txt $(STRIP_REPORTS)/
	rm -rf $(FLOW_WORK)/objects/asap7/quay_nms/strip
	cp -rp $(FLOW_WORK)/objects/asap7/quay_nms/base $(FLOW_WORK)/objects/asap7/quay_nms/strip
	$(STRIP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/strip_floorplan.tcl RUN_LOG_NAME_STEM=2_strip_floorplan

strip-place: $(STRIP_RESULTS)/3_place.odb
$(STRIP_RESULTS)/3_place.odb: $(STRIP_RESULTS)/2_floorplan.odb flow/release_channels.tcl flow/connect_supplies.tcl \
		$(STRIP_COMMON)
	$(STRIP_ORFS) do-place
	$(STRIP_ORFS) do-3_6_place_repair_timing
	cp -p $(STRIP_RESULTS)/3_6_place_repair_timing.odb $(STRIP_RESULTS)/3_place.odb

strip-place-report: strip-place
	PLACED_ODB=$(STRIP_RESULTS)/3_6_place_repair_timing.odb $(OPENROAD_RUN) scripts/report_timing_units.tcl \
	    | tee $(STRIP_REPORTS)/placed_timing.txt
	set -o pipefail; LAYOUT_ODB=$(STRIP_RESULTS)/3_6_place_repair_timing.odb VARIANT=strip \
	    $(OPENROAD_RUN) scripts/check_layout.tcl | tee $(STRIP_REPORTS)/placed_layout.txt

strip-cts: $(STRIP_RESULTS)/4_cts.odb
$(STRIP_RESULTS)/4_cts.odb: $(STRIP_RESULTS)/3_place.odb flow/strip_cts_post.tcl flow/cts_pre.tcl flow/cts_post.tcl \
		flow/clock_slew.tcl flow/clock_balance.tcl $(STRIP_COMMON)
	$(STRIP_ORFS) do-cts

strip-global-route: $(STRIP_RESULTS)/5_1_grt.odb
$(STRIP_RESULTS)/5_1_grt.odb: $(STRIP_RESULTS)/4_cts.odb flow/grt_repair.tcl $(STRIP_COMMON)
	$(STRIP_ORFS) do-grt

strip-route: $(STRIP_RESULTS)/5_route.odb
$(STRIP_RESULTS)/5_route.odb: $(STRIP_RESULTS)/5_1_grt.odb $(STRIP_COMMON)
	$(STRIP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(ROUTE_CORES)

strip-final: $(STRIP_RESULTS)/6_final.odb
$(STRIP_RESULTS)/6_final.odb: $(STRIP_RESULTS)/5_route.odb
	$(STRIP_ORFS) do-finish do-gds

# PIN ORDER OF THE TWO OUTLINES
# The strip keeps every pin but the four vox_ pins exactly where the base has them (make views writes both tables).
PIN_TABLE_BASE ?= build/views/base/quay_nms_pins.csv
PIN_TABLE_STRIP ?= build/views/strip/quay_nms_pins.csv
.PHONY: check-pin-order
check-pin-order:
	test -s $(PIN_TABLE_BASE) -a -s $(PIN_TABLE_STRIP)
	diff <(grep -v '^vox_' $(PIN_TABLE_BASE)) <(grep -v '^vox_' $(PIN_TABLE_STRIP))
	@echo "check-pin-order: $$(tail -n +2 $(PIN_TABLE_STRIP) | grep -vc '^vox_') pins of the strip equal the base's"
