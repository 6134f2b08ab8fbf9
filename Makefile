SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 4
SYNTH_CORES ?= $(NUM_CORES)
PLACE_CORES ?= $(NUM_CORES)
SIGNOFF_JOBS ?= 4

# outline, in um, from scripts/outline.py with the placed cell area
DIE_WIDTH ?= 336.150
DIE_HEIGHT ?= 224.10

BUILD := build/art_top
LOGS := $(BUILD)/logs
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/art_top.func.sdc constraints/art_top.shift.sdc

# ORFS runs synthesis only; its folders stay under the build folder.
# DFFHQx4 has no scan twin, and the platform sets DONT_USE_CELLS itself, so the list is given here.
ORFS_DIRS := WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
	RESULTS_DIR=$(CURDIR)/$(BUILD)/orfs/results \
	LOG_DIR=$(CURDIR)/$(BUILD)/orfs/logs \
	REPORTS_DIR=$(CURDIR)/$(BUILD)/orfs/reports \
	OBJECTS_DIR=$(CURDIR)/$(BUILD)/orfs/objects
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	$(ORFS_DIRS) DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'

OPENROAD := openroad -no_init -no_splash -exit
STAGE_ENV = BUILD_DIR=$(CURDIR)/$(BUILD) PROJECT_ROOT=$(CURDIR) DIE_WIDTH=$(DIE_WIDTH) DIE_HEIGHT=$(DIE_HEIGHT)

.PHONY: all synth floorplan place groute picture check-sdc check-floorplan check-grid early ci ci-flow clean FORCE

all: place

# synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(RTL) design.json flow/config.mk $(SDC)
	mkdir -p $(BUILD)
	rm -f $(BUILD)/orfs/results/1_*
	$(ORFS) NUM_CORES=$(SYNTH_CORES) $(CURDIR)/$(BUILD)/orfs/results/1_2_yosys.v
	cp $(BUILD)/orfs/results/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/synth_stat.txt $(BUILD)/synth_stat.txt

$(BUILD)/vars.tcl: flow/config.mk
	mkdir -p $(BUILD)
	$(ORFS) vars
	cp $(BUILD)/orfs/objects/vars.tcl $@

# The outline file changes only when the outline does, so that a new outline rebuilds the floorplan.
$(BUILD)/outline.mk: FORCE
	mkdir -p $(BUILD)
	echo "DIE_WIDTH = $(DIE_WIDTH)" > $@.new
	echo "DIE_HEIGHT = $(DIE_HEIGHT)" >> $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# floorplan: outline, macros, pins and taps, then scan flops, then the power grid
floorplan: $(BUILD)/2_3_pdn.odb

$(BUILD)/2_1_floorplan.odb: $(BUILD)/synth.v $(BUILD)/vars.tcl $(BUILD)/outline.mk flow/floorplan.tcl flow/stage.tcl $(SDC)
	mkdir -p $(LOGS)
	$(STAGE_ENV) $(OPENROAD) -threads $(NUM_CORES) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(BUILD)/2_2_scan.odb: $(BUILD)/2_1_floorplan.odb flow/scan.tcl flow/stage.tcl
	$(STAGE_ENV) $(OPENROAD) -threads $(NUM_CORES) flow/scan.tcl 2>&1 | tee $(LOGS)/2_2_scan.log

$(BUILD)/2_3_pdn.odb: $(BUILD)/2_2_scan.odb flow/pdn.tcl flow/stage.tcl
	$(STAGE_ENV) $(OPENROAD) -threads $(NUM_CORES) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log

# The pin order is a deliverable, so the floorplan's listing is kept beside the scripts.
flow/west_pin_order.txt: $(BUILD)/2_1_floorplan.odb
	cp $(BUILD)/west_pin_order.txt $@

# global placement
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/2_3_pdn.odb flow/place.tcl flow/stage.tcl $(SDC)
	$(STAGE_ENV) $(OPENROAD) -threads $(PLACE_CORES) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# global route for congestion, outside CI
groute: $(BUILD)/3_groute.odb

$(BUILD)/3_groute.odb: $(BUILD)/3_place.odb flow/groute.tcl flow/stage.tcl scripts/congestion.py
	$(STAGE_ENV) $(OPENROAD) -threads $(PLACE_CORES) flow/groute.tcl 2>&1 | tee $(LOGS)/3_groute.log
	python3 scripts/congestion.py $@ 2>&1 | tee $(BUILD)/reports/3_groute_windows.txt

# layout picture, also kept with the run records
picture: $(BUILD)/3_place.png

$(BUILD)/3_place.png: $(BUILD)/3_place.odb scripts/layout_picture.py
	python3 scripts/layout_picture.py $(BUILD)/3_place.odb $@ 2>&1 | tee $(LOGS)/3_picture.log
	mkdir -p runs
	cp $@ runs/art_top_place.png

# checks
check-sdc: $(BUILD)/3_place.odb
	for mode in func shift; do \
	  $(STAGE_ENV) MODE=$$mode $(OPENROAD) flow/check_sdc.tcl 2>&1 | tee $(LOGS)/check_sdc_$$mode.log; \
	done

check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/3_place.odb 2>&1 | tee $(LOGS)/check_floorplan.log

check-grid: $(BUILD)/3_place.odb
	$(STAGE_ENV) $(OPENROAD) flow/check_grid.tcl 2>&1 | tee $(LOGS)/check_grid.log

early: $(BUILD)/3_place.odb
	signoff run signoff/art_top.toml --early $(BUILD)/3_place.odb --out build/signoff/early -j $(SIGNOFF_JOBS)

# The checks read the placed database only, so they run side by side.
ci-flow: place
	$(MAKE) --no-print-directory -k -j 4 check-sdc check-floorplan check-grid early

ci:
	signoff run signoff/art_top.toml -j $(NUM_CORES) --only lock,design,bench,mutants --out build/signoff/ci
	$(MAKE) ci-flow

clean:
	rm -rf $(BUILD)
