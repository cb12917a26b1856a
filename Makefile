# savona_rx build flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := savona_rx
BUILD := build/flow
THREADS := 8
PERIOD_PS := 6944
PYTHON := python3
PYTHON_EXE ?= /opt/eda/bin/python3

export DESIGN BUILD THREADS PERIOD_PS
export FLOW_DIR := flow
export CONSTRAINTS_DIR := constraints
export YOSYS_MAX_THREADS := $(THREADS)
export TMPDIR := /tmp

# Kit views for synthesis
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SLOW_CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SLOW_MACRO_LIBS := $(SRAM)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# RTL from design.json, with the kit's clock gate in place of the behavioural one
ifneq ($(wildcard design.json),)
DESIGN_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES ?= $(filter-out rtl/clock_gate.sv,$(DESIGN_FILES)) flow/clock_gate_cell.v
else
RTL_FILES ?= $(error design.json is missing, so give RTL_FILES)
endif

# Tools, whose versions are part of every stamp
YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null | tail -1)
OPENROAD := openroad -no_init -exit

STAMP := $(PYTHON) scripts/stamp.py
SETUP_INPUTS := flow/setup.tcl $(PLATFORM)/setRC.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/floorplan.tcl flow/legalize.tcl flow/pdn.tcl $(SETUP_INPUTS) \
  constraints/func.sdc /opt/signoff/sdc.tcl
PLACE_INPUTS := $(BUILD)/2_floorplan.odb flow/place.tcl flow/spares.tcl flow/legalize.tcl flow/report.tcl flow/image.tcl $(SETUP_INPUTS) \
  constraints/func.sdc /opt/signoff/sdc.tcl

.PHONY: all synth floorplan place scan cts route eco final skew scan-shift fourstate sync-pairs record-port signoff record-trace-test array-names-test \
  congestion images check early ci-flow ci clean FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

$(BUILD)/logs $(BUILD)/reports:
	mkdir -p $@

# Synthesis
$(BUILD)/1_synth.stamp: FORCE | $(BUILD)/logs $(BUILD)/reports
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl scripts/synth_units.py scripts/array_names.py $(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS) \
	  --value "$(RTL_FILES)" --value "$(THREADS) $(PERIOD_PS)" --value "$(YOSYS_VERSION)"

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
	$(PYTHON) scripts/synth_units.py $(BUILD)/reports/synth_stat.json $(DESIGN) $(SLOW_MACRO_LIBS) \
	  | tee $(BUILD)/reports/synth_units.txt

# Floorplan, pins and power grid
$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(FLOORPLAN_INPUTS) --value "$(THREADS)" --value "$(OPENROAD_VERSION)"

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

# Placement
$(BUILD)/3_place.stamp: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(PLACE_INPUTS) --value "$(THREADS)" --value "$(OPENROAD_VERSION)"

$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_place.log

# Scan chains stitched by location
SCAN_INPUTS := $(BUILD)/3_place.odb flow/scan.tcl $(SETUP_INPUTS)
CTS_INPUTS := $(BUILD)/3_scan.odb flow/clock.tcl flow/clock_lib.tcl flow/legalize.tcl scripts/skew_schedule.tcl $(SETUP_INPUTS) \
  constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl
ROUTE_INPUTS := $(BUILD)/4_cts.odb flow/route.tcl flow/antenna.tcl flow/clock_lib.tcl flow/legalize.tcl scripts/skew_schedule.tcl $(SETUP_INPUTS) \
  constraints/func.sdc /opt/signoff/sdc.tcl
ECO_INPUTS := $(BUILD)/5_route.odb flow/eco.tcl flow/antenna.tcl flow/legalize.tcl flow/clock_lib.tcl scripts/skew_schedule.tcl \
  $(SETUP_INPUTS) constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl
FINAL_INPUTS := $(BUILD)/5_eco.odb $(BUILD)/array_names.txt $(BUILD)/reports/scan_chains.txt flow/rtl_names.tcl flow/opens.tcl scripts/spef_opens.py flow/legalize.tcl flow/final.tcl $(SETUP_INPUTS)

scan: $(BUILD)/3_scan.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.odb

$(BUILD)/3_scan.stamp: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(SCAN_INPUTS) --value "$(THREADS)" --value "$(OPENROAD_VERSION)"

$(BUILD)/3_scan.odb: $(BUILD)/3_scan.stamp
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/3_scan.log

# Clock trees with the early macro clocks, then hold repair of the shift mode
$(BUILD)/4_cts.stamp: $(BUILD)/3_scan.odb FORCE
	@$(STAMP) $@ $(CTS_INPUTS) --value "$(THREADS)" --value "$(OPENROAD_VERSION)"

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(OPENROAD) flow/clock.tcl 2>&1 | tee $(BUILD)/logs/4_1_cts.log
	CLOCK_PASS=shift $(OPENROAD) flow/clock.tcl 2>&1 | tee $(BUILD)/logs/4_2_shift.log

# Clock balance on the global routes, then global and detailed routing with repair, antenna
# repair and fill
$(BUILD)/5_route.stamp: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $(ROUTE_INPUTS) --value "$(THREADS)" --value "$(OPENROAD_VERSION)"

$(BUILD)/5_route.odb: $(BUILD)/5_route.stamp
	ROUTE_PASS=tree $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/5_0_tree.log
	ROUTE_PASS=signal $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/5_route.log
	$(OPENROAD) flow/antenna.tcl 2>&1 | tee $(BUILD)/logs/5_antenna.log || \
	  (echo "route: antenna repair failed, keeping the detailed route with its antenna nets for sign-off to judge"; \
	   cp $(BUILD)/5_2_droute.odb $(BUILD)/5_route.odb)

# Timing ECO on the extracted routed database, then its antenna repair
$(BUILD)/5_eco.stamp: $(BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $(ECO_INPUTS) --value "$(THREADS)" --value "$(OPENROAD_VERSION)"

$(BUILD)/5_eco.odb: $(BUILD)/5_eco.stamp
	STAGE=5_route $(OPENROAD) scripts/skew_schedule.tcl 2>&1 | tee $(BUILD)/logs/5_3_extract.log
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_3_eco.log
	STAGE=5_3_eco $(OPENROAD) scripts/skew_schedule.tcl 2>&1 | tee $(BUILD)/logs/5_3_extract_shift.log
	ECO_PASS=shift $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_3_shift.log
	STAGE=5_3_shift $(OPENROAD) scripts/skew_schedule.tcl 2>&1 | tee $(BUILD)/logs/5_3_extract_hold.log
	ECO_PASS=hold $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/5_3_hold.log
	ANTENNA_FROM=5_3_hold ANTENNA_TO=5_eco $(OPENROAD) flow/antenna.tcl 2>&1 | tee $(BUILD)/logs/5_4_eco_antenna.log || \
	  (echo "eco: antenna repair failed, keeping the ECO's route with its antenna nets for sign-off to judge"; \
	   cp $(BUILD)/5_3_hold.odb $(BUILD)/5_eco.odb)

# Final database, netlist, DEF and GDS
$(BUILD)/6_final.stamp: $(BUILD)/5_eco.odb FORCE
	@$(STAMP) $@ $(FINAL_INPUTS) --value "$(OPENROAD_VERSION)"

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	STAGE=5_eco $(OPENROAD) scripts/skew_schedule.tcl 2>&1 | tee $(BUILD)/logs/5_5_extract.log
	$(OPENROAD) flow/opens.tcl 2>&1 | tee $(BUILD)/logs/5_5_opens.log
	ARRAY_NAMES=$(BUILD)/array_names.txt FINAL_FROM=5_5_opens $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/6_final.log

# Skew schedule from the routed database
skew: $(BUILD)/reports/skew_schedule.txt

$(BUILD)/reports/skew_schedule.txt: $(BUILD)/6_final.odb scripts/skew_schedule.tcl
	$(OPENROAD) scripts/skew_schedule.tcl 2>&1 | tee $(BUILD)/logs/6_skew.log

# Hand-off views of the final database, built into $(BUILD)/views
# update-views copies the committed ones into views/.
VIEWS := $(BUILD)/views
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_slow_1p08V_125C.lib $(DESIGN)_fast_1p32V_m40C.lib \
  $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN)_skew_schedule.txt
VIEW_INPUTS := $(BUILD)/6_final.odb $(BUILD)/reports/skew_schedule.txt flow/views.tcl scripts/skew_schedule.tcl \
  $(SETUP_INPUTS) constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl

.PHONY: views check-views
views: $(VIEWS)/views.done

# Build the views of the final database in a build folder
define build_views
	mkdir -p $(1)/views
	BUILD=$(1) VIEW=constraints MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/7_views_func.log
	BUILD=$(1) VIEW=constraints MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/7_views_shift.log
	BUILD=$(1) VIEW=liberty CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/7_views_slow.log
	BUILD=$(1) VIEW=liberty CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/7_views_fast.log
	BUILD=$(1) VIEW=abstract $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/7_views_abstract.log
	BUILD=$(1) VIEW=schedule $(OPENROAD) flow/views.tcl 2>&1 | tee $(1)/logs/7_views_schedule.log
	cp $(1)/6_final.gds $(1)/views/$(DESIGN).gds
	cp $(1)/6_final.v $(1)/views/$(DESIGN).v
	cp $(1)/reports/skew_schedule_slow.spef $(1)/views/$(DESIGN)_slow_1p08V_125C.spef
	cp $(1)/reports/skew_schedule_fast.spef $(1)/views/$(DESIGN)_fast_1p32V_m40C.spef
	touch $(1)/views/views.done
endef

$(VIEWS)/views.done: $(VIEW_INPUTS)
	$(call build_views,$(BUILD))

check-views: views
	$(PYTHON) scripts/check_views.py $(BUILD)

# Functional ECO on the base's spare cells
# The RTL patches in eco/ are applied to a copy under build/eco, which is synthesized for the
# equivalence check, and the ECO script rewires spare cells of the base's final database.
ECO := loss_flag
ECO_DIR := build/eco
ECO_BUILD := $(ECO_DIR)/flow
ECO_FILE := eco/$(ECO).eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_FILES = $(addprefix $(ECO_DIR)/,$(DESIGN_FILES))
ECO_RTL_FILES = $(addprefix $(ECO_DIR)/,$(filter rtl/%,$(RTL_FILES))) $(filter-out rtl/%,$(RTL_FILES))
ECO_VIEWS := $(ECO_BUILD)/views

.PHONY: eco-rtl eco-synth eco-final eco-skew eco-views eco-scan-shift eco-fourstate eco-sync-pairs eco-record-port \
  eco-faults spares update-views

eco-rtl: $(ECO_DIR)/design.json
eco-synth: $(ECO_BUILD)/1_synth.v
eco-final: $(ECO_BUILD)/6_final.odb
eco-skew: $(ECO_BUILD)/reports/skew_schedule.txt
eco-views: $(ECO_VIEWS)/views.done

$(ECO_BUILD)/logs $(ECO_BUILD)/reports:
	mkdir -p $@

$(ECO_DIR)/rtl.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $@ design.json $(DESIGN_FILES) $(ECO_PATCHES) scripts/eco_design.py

$(ECO_DIR)/design.json: $(ECO_DIR)/rtl.stamp
	rm -rf $(ECO_DIR)/rtl
	cp -r rtl $(ECO_DIR)/rtl
	for patch in $(ECO_PATCHES); do echo "eco: applying $$patch"; patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json $(ECO_DIR) --run +test=loss_flag > $@

$(ECO_BUILD)/1_synth.stamp: $(ECO_DIR)/design.json FORCE | $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@$(STAMP) $@ $(ECO_RTL_FILES) flow/synth.tcl scripts/synth_units.py scripts/array_names.py $(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS) \
	  --value "$(THREADS) $(PERIOD_PS)" --value "$(YOSYS_VERSION)"

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp
	BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" yosys -c flow/synth.tcl > $(ECO_BUILD)/logs/1_synth.log 2>&1 || \
	  (tail -20 $(ECO_BUILD)/logs/1_synth.log; exit 1)

$(ECO_BUILD)/5_eco.stamp: $(BUILD)/6_final.odb FORCE | $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@$(STAMP) $@ $(BUILD)/6_final.odb flow/spare_eco.tcl $(ECO_FILE) $(SETUP_INPUTS) \
	  --value "$(THREADS)" --value "$(OPENROAD_VERSION)"

$(ECO_BUILD)/5_eco.odb: $(ECO_BUILD)/5_eco.stamp
	BUILD=$(ECO_BUILD) BASE_BUILD=$(BUILD) ECO_FILE=$(ECO_FILE) $(OPENROAD) flow/spare_eco.tcl 2>&1 | \
	  tee $(ECO_BUILD)/logs/5_spare_eco.log

$(ECO_BUILD)/6_final.stamp: $(ECO_BUILD)/5_eco.odb FORCE
	@$(STAMP) $@ $(ECO_BUILD)/5_eco.odb flow/final.tcl flow/rtl_names.tcl $(SETUP_INPUTS) --value "$(OPENROAD_VERSION)"

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.stamp
	ARRAY_NAMES=inherited BUILD=$(ECO_BUILD) $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_final.log

$(ECO_BUILD)/reports/skew_schedule.txt: $(ECO_BUILD)/6_final.odb scripts/skew_schedule.tcl
	BUILD=$(ECO_BUILD) $(OPENROAD) scripts/skew_schedule.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_skew.log

$(ECO_VIEWS)/views.done: $(subst $(BUILD)/,$(ECO_BUILD)/,$(VIEW_INPUTS))
	$(call build_views,$(ECO_BUILD))

# The views delivered are the ECO's
update-views: eco-views
	mkdir -p views
	cp $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS)) views/

eco-scan-shift: $(ECO_BUILD)/6_final.odb
	$(PYTHON) scripts/scan_shift $(ECO_BUILD)/6_final.v --build $(ECO_DIR)/scan_shift

eco-fourstate: $(ECO_DIR)/design.json
	$(PYTHON) scripts/fourstate --rtl $(ECO_DESIGN_FILES) --build $(ECO_DIR)/fourstate

eco-sync-pairs: $(ECO_BUILD)/reports/skew_schedule.txt
	BUILD=$(ECO_BUILD) $(OPENROAD) scripts/sync_pairs.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_sync_pairs.log

eco-record-port: $(ECO_BUILD)/reports/skew_schedule.txt
	BUILD=$(ECO_BUILD) CORNER=slow $(OPENROAD) scripts/record_port.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_record_port_slow.log
	BUILD=$(ECO_BUILD) CORNER=fast $(OPENROAD) scripts/record_port.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_record_port_fast.log
	$(PYTHON) scripts/port_arcs.py $(ECO_BUILD) | tee $(ECO_BUILD)/reports/record_port_arcs.txt

# Bad change files that the ECO script must refuse
eco-faults: $(ECO_BUILD)/6_final.odb
	scripts/eco_faults.sh $(BUILD) $(ECO_BUILD)

# Report the spare cells of the base and those that the ECO used
spares: $(BUILD)/6_final.odb
	BUILD=$(BUILD) $(OPENROAD) scripts/spares.tcl 2>&1 | tee $(BUILD)/logs/6_spares.log
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/reports/3_place_boxes.tsv $(BUILD)/reports/spares.png \
	  --spares $(BUILD)/reports/spares.tsv --width 1000
	if [ -f $(ECO_BUILD)/6_final.odb ]; then \
	  BUILD=$(ECO_BUILD) $(OPENROAD) scripts/spares.tcl 2>&1 | tee $(ECO_BUILD)/logs/6_spares.log && \
	  $(PYTHON_EXE) scripts/layout_image.py $(BUILD)/reports/3_place_boxes.tsv $(ECO_BUILD)/reports/spares.png \
	    --spares $(ECO_BUILD)/reports/spares.tsv --width 1000; fi

# Own checks that sign-off does not make
scan-shift: $(BUILD)/6_final.odb
	$(PYTHON) scripts/scan_shift $(BUILD)/6_final.v --build build/scan_shift

fourstate:
	$(PYTHON) scripts/fourstate --build build/fourstate

sync-pairs: $(BUILD)/reports/skew_schedule.txt
	$(OPENROAD) scripts/sync_pairs.tcl 2>&1 | tee $(BUILD)/logs/6_sync_pairs.log

# Figures of the record port: register to pin wire and transitions, Liberty arcs against flat
# timing (from the view check's tables)
record-port: $(BUILD)/reports/skew_schedule.txt
	CORNER=slow $(OPENROAD) scripts/record_port.tcl 2>&1 | tee $(BUILD)/logs/6_record_port_slow.log
	CORNER=fast $(OPENROAD) scripts/record_port.tcl 2>&1 | tee $(BUILD)/logs/6_record_port_fast.log
	$(PYTHON) scripts/port_arcs.py $(BUILD) | tee $(BUILD)/reports/record_port_arcs.txt

# Whole sign-off from the RTL: every stage, the command and the own checks
# RECORD=1 renews runs/signoff.csv with the run's main figures.
# Both the base and its ECO are signed off, each with its own checks. The two sign-off runs
# go side by side with half the threads each, and their logs are printed once both end.
signoff: skew scan-shift fourstate views eco-synth eco-skew eco-views eco-scan-shift eco-fourstate
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) -j $$(( $(THREADS) / 2 )) $(if $(RECORD),--record) \
	  > build/signoff/$(DESIGN).log 2>&1 & base=$$!; \
	signoff run signoff/$(DESIGN)_eco.toml --out build/signoff/$(DESIGN)_eco -j $$(( $(THREADS) / 2 )) $(if $(RECORD),--record) \
	  > build/signoff/$(DESIGN)_eco.log 2>&1 & patched=$$!; \
	wait $$base || status=1; \
	wait $$patched || status=1; \
	cat build/signoff/$(DESIGN).log build/signoff/$(DESIGN)_eco.log; \
	openroad -python -no_init -exit scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/6_final.odb --stitched || status=1; \
	$(PYTHON) scripts/check_views.py $(BUILD) || status=1; \
	$(MAKE) sync-pairs || status=1; \
	$(MAKE) record-port || status=1; \
	openroad -python -no_init -exit scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(ECO_BUILD)/6_final.odb --stitched || status=1; \
	$(PYTHON) scripts/check_views.py $(ECO_BUILD) || status=1; \
	$(MAKE) eco-sync-pairs || status=1; \
	$(MAKE) eco-record-port || status=1; \
	$(MAKE) spares || status=1; \
	$(MAKE) eco-faults || status=1; \
	exit $$status

# Global routing estimate of congestion, with the GUI's heat map
congestion: $(BUILD)/reports/3_congestion.csv

$(BUILD)/reports/3_congestion.csv: $(BUILD)/3_place.odb flow/congestion.tcl
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init flow/congestion.tcl 2>&1 | tee $(BUILD)/logs/3_congestion.log
	grep -A12 "Final congestion report" $(BUILD)/logs/3_congestion.log | grep -E "^(Layer|Metal|Total)" \
	  > $(BUILD)/reports/3_congestion.txt
	test -s $@

# Pictures of the placement and its congestion
images: $(BUILD)/reports/3_congestion.csv
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/reports/3_place_boxes.tsv $(BUILD)/reports/3_place.png
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/reports/3_place_boxes.tsv $(BUILD)/reports/3_congestion.png \
	  --heatmap $(BUILD)/reports/3_congestion.csv

# The record-port trace must stop with an error on a cone deeper than its limit
record-trace-test: $(BUILD)/2_floorplan.odb
	$(OPENROAD) scripts/record_trace_test.tcl 2>&1 | tee $(BUILD)/logs/record_trace_test.log

# Floorplan and scan targets
check: $(BUILD)/3_place.odb
	openroad -python -no_init -exit scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb \
	  2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Constraints and taps before routing
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out build/signoff/early -j $(THREADS)

# The register renaming must name the bits of a small array as its RTL does, and stop on the
# arrays that it cannot name
array-names-test:
	python3 scripts/array_names_test.py

# Flow part of continuous integration
ci-flow: place check record-trace-test array-names-test early

# Continuous integration
ci: eco-rtl
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out build/signoff/eco_function -j $(THREADS)
	$(MAKE) ci-flow

clean:
	rm -rf $(BUILD)
