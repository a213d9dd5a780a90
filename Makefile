# Napoli-WDE: cells, synthesis, floorplan, placement and global route

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
FLOW_DIR ?= build/flow
CELLS_DIR ?= build/cells
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(sort $(wildcard rtl/*.sv)))
export NUM_THREADS FLOW_DIR CELLS_DIR RTL_FILES

ifneq ($(filter-out bench model,$(or $(MAKECMDGOALS),all)),)
$(if $(PDK_ROOT),,$(error PDK_ROOT is not set))
$(if $(FLOW_HOME),,$(error FLOW_HOME is not set))
endif
CELL_LIBS := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__,$(addsuffix .lib,tt_025C_1v80 ss_100C_1v60 ff_n40C_1v95))
OPENROAD := openroad -no_init -no_splash -exit
LOGS := $(FLOW_DIR)/logs

.PHONY: all cells synth floorplan place groute ci-flow check-cells check-floorplan early bench model
all: groute

# A stage reruns when the content of an input changes: each input has a hash file that is
# rewritten only when its hash differs, and the stage depends on those files.
HASH := $(FLOW_DIR)/hash
hashes = $(addprefix $(HASH)/,$(addsuffix .sha,$(1)))
$(HASH)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ || sha256sum $* > $@
$(HASH)/rtl_files.list: FORCE
	@mkdir -p $(@D)
	@echo '$(RTL_FILES)' | cmp -s - $@ || echo '$(RTL_FILES)' > $@
FORCE:
$(LOGS):
	mkdir -p $@

# approved cells
cells: $(CELLS_DIR)/approved.txt
$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt $(CELLS_DIR)/dont_use.tcl &: $(call hashes,scripts/approved_cells.tcl $(CELL_LIBS))
	@mkdir -p $(LOGS)
	tclsh scripts/approved_cells.tcl $(CELLS_DIR) | tee $(LOGS)/cells.log

# run-time SRAM views
VIEWS := $(FLOW_DIR)/views/views.done
$(VIEWS): $(call hashes,scripts/sram_views.tcl)
	tclsh scripts/sram_views.tcl $(@D)
	touch $@

# synthesis
synth: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/1_synth.v: $(call hashes,flow/synth.tcl $(RTL_FILES) $(CELLS_DIR)/dont_use.txt) $(HASH)/rtl_files.list | $(LOGS)
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files and rtl/ holds no .sv"; exit 1; }
	yosys -c flow/synth.tcl -l $(LOGS)/synth.log > /dev/null
	tclsh scripts/cell_report.tcl $(FLOW_DIR)/reports/synth_stat.json $(FLOW_DIR)/reports/synth_cells.txt

# OpenROAD stages share the kit setup, the cell lists and the SRAM views.
STAGE_INPUTS = $(call hashes,flow/setup.tcl $(CELLS_DIR)/dont_use.tcl) $(VIEWS)
SDC_INPUTS = $(call hashes,constraints/napoli_wde.sdc)

# floorplan, scan replacement and power grid
floorplan: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/2_1_floorplan.odb: $(call hashes,flow/floorplan.tcl $(FLOW_DIR)/1_synth.v) $(STAGE_INPUTS) | $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log
$(FLOW_DIR)/2_2_scan.odb: $(call hashes,flow/scan.tcl $(FLOW_DIR)/2_1_floorplan.odb $(CELLS_DIR)/approved.txt) $(STAGE_INPUTS) | $(LOGS)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/2_2_scan.log
$(FLOW_DIR)/2_floorplan.odb: $(call hashes,flow/pdn.tcl $(FLOW_DIR)/2_2_scan.odb) $(STAGE_INPUTS) | $(LOGS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_3_pdn.log

# placement
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/place.png
$(FLOW_DIR)/3_1_gplace.odb: $(call hashes,flow/global_place.tcl flow/sram_pins.tcl flow/scan_stitch.tcl $(FLOW_DIR)/2_floorplan.odb) $(STAGE_INPUTS) $(SDC_INPUTS) | $(LOGS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_gplace.log
$(FLOW_DIR)/3_place.odb: $(call hashes,flow/place.tcl flow/sram_pins.tcl flow/sram_capture.tcl $(FLOW_DIR)/3_1_gplace.odb) $(STAGE_INPUTS) $(SDC_INPUTS) | $(LOGS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_3_place.log
$(FLOW_DIR)/place.png: $(call hashes,scripts/layout_image.tcl $(FLOW_DIR)/3_place.odb) $(STAGE_INPUTS) | $(LOGS)
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_DIR)/3_place.odb IMAGE_PNG=$@ $(OPENROAD) scripts/layout_image.tcl 2>&1 | tee $(LOGS)/place_image.log

# global route
groute: $(FLOW_DIR)/3_groute.odb
$(FLOW_DIR)/3_groute.odb: $(call hashes,flow/groute.tcl flow/route_layers.tcl $(FLOW_DIR)/3_place.odb) $(STAGE_INPUTS) $(SDC_INPUTS) | $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/groute.tcl 2>&1 | tee $(LOGS)/3_4_groute.log
	awk '/GRT-0096/ { report = 1 } report && /^Total/ { print "global route overflow: " $$NF; exit }' \
	    $(LOGS)/3_4_groute.log > $(FLOW_DIR)/reports/groute_overflow.txt
	test -s $(FLOW_DIR)/reports/groute_overflow.txt || { echo "no congestion report in the global route log"; exit 1; }
	cat $(FLOW_DIR)/reports/groute_overflow.txt

# checks
check-cells: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/3_place.odb
	scripts/check_cells $(CELLS_DIR)/approved.txt $^

CHECK_DB ?= $(FLOW_DIR)/3_place.odb
check-floorplan: $(CHECK_DB) | $(LOGS)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The flow through detailed placement, held to its constraints in both modes and to the floorplan. The
# halo rule needs legal cells, which global placement alone does not give.
ci-flow: $(FLOW_DIR)/3_place.odb | $(LOGS)
	for mode in func shift; do \
	    SIGNOFF_MODE=$$mode CHECK_DB=$< $(OPENROAD) scripts/check_design.tcl 2>&1 | tee $(LOGS)/check_design_$$mode.log; \
	done
	scripts/check_cells $(CELLS_DIR)/approved.txt $(FLOW_DIR)/1_synth.v $<
	$(MAKE) check-floorplan CHECK_DB=$<

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/napoli_wde.toml --early $<

# bench and models come from their own makefiles
-include tb/bench.mk
-include model/model.mk
-include flow/backend.mk
-include flow/checks.mk
ifeq ($(wildcard tb/bench.mk),)
bench:
	@echo "tb/bench.mk is missing"; exit 1
endif
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing"; exit 1
endif

# Landing checks: sign-off of the sources and bench, the flow through global placement with its own
# checks, the four-state reset check, and early sign-off of the placed database.
.PHONY: ci signoff
ci:
	signoff run signoff/napoli_wde.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci
	$(MAKE) ci-flow
	$(MAKE) check-reset
	signoff run signoff/napoli_wde.toml --early $(FLOW_DIR)/3_place.odb --out build/signoff/early

# Full sign-off from a clean checkout: every stage to GDS, the command, then the project's own checks.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(FLOW_DIR)/$(SIGNOFF_STAGE).gds $(FLOW_DIR)/final.png
	@failed=; \
	signoff run signoff/napoli_wde.toml -j 8 -D stage=$(SIGNOFF_STAGE) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	scripts/check_cells $(CELLS_DIR)/approved.txt $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/6_final.v \
	    $(foreach stage,$(ECO_STAGES),$(FLOW_DIR)/$(stage).v) $(FLOW_DIR)/$(SIGNOFF_STAGE).odb || failed="$$failed check-cells"; \
	$(MAKE) check-floorplan || failed="$$failed check-floorplan"; \
	$(MAKE) check-hold || failed="$$failed check-hold"; \
	$(MAKE) check-sram || failed="$$failed check-sram"; \
	$(MAKE) check-scan SCAN_NETLIST=$(FLOW_DIR)/$(SIGNOFF_STAGE).v || failed="$$failed check-scan"; \
	$(MAKE) check-reset || failed="$$failed check-reset"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the command and every own check passed"
