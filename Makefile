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

.PHONY: all synth floorplan place scan cts route eco final skew scan-shift fourstate sync-pairs record-port signoff \
  congestion images check early ci-flow ci clean FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

$(BUILD)/logs $(BUILD)/reports:
	mkdir -p $@

# Synthesis
$(BUILD)/1_synth.stamp: FORCE | $(BUILD)/logs $(BUILD)/reports
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl scripts/synth_units.py $(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS) \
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
FINAL_INPUTS := $(BUILD)/5_eco.odb flow/final.tcl $(SETUP_INPUTS)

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
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/6_final.log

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

.PHONY: views check-views update-views
views: $(VIEWS)/views.done

$(VIEWS)/views.done: $(VIEW_INPUTS)
	mkdir -p $(VIEWS)
	VIEW=constraints MODE=func $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/7_views_func.log
	VIEW=constraints MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/7_views_shift.log
	VIEW=liberty CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/7_views_slow.log
	VIEW=liberty CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/7_views_fast.log
	VIEW=abstract $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/7_views_abstract.log
	VIEW=schedule $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/7_views_schedule.log
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(BUILD)/reports/skew_schedule_slow.spef $(VIEWS)/$(DESIGN)_slow_1p08V_125C.spef
	cp $(BUILD)/reports/skew_schedule_fast.spef $(VIEWS)/$(DESIGN)_fast_1p32V_m40C.spef
	touch $@

check-views: views
	$(PYTHON) scripts/check_views.py $(BUILD)

update-views: views
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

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
signoff: skew scan-shift fourstate views
	status=0; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) -j $(THREADS) $(if $(RECORD),--record) || status=$$?; \
	openroad -python -no_init -exit scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/6_final.odb --stitched || status=1; \
	$(PYTHON) scripts/check_views.py $(BUILD) || status=1; \
	$(MAKE) sync-pairs || status=1; \
	$(MAKE) record-port || status=1; \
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

# Floorplan and scan targets
check: $(BUILD)/3_place.odb
	openroad -python -no_init -exit scripts/check_floorplan.py $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb \
	  2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Constraints and taps before routing
early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out build/signoff/early -j $(THREADS)

# Flow part of continuous integration
ci-flow: place check early

# Continuous integration
ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)
	$(MAKE) ci-flow

clean:
	rm -rf $(BUILD)
