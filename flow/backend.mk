# Napoli-WDE: clock tree, routing, final views, GDS, ECO and hand-off

.PHONY: cts route final gds eco handoff check-hold check-hold-failing check-sram

# The database and GDS that sign-off reads (signoff/napoli_wde.toml, [files]): the last stage of
# the ECO chain below, or the final database while the chain is empty. The chain's stages are
# FROM>TO>LIST>ANTENNA_ROUNDS (see eco: below). The chain is empty: the route stage routes the
# antenna diodes and places the fill itself, and the final database is signed off.
ECO_CHAIN :=
SIGNOFF_STAGE := $(if $(ECO_CHAIN),$(word 2,$(subst >, ,$(lastword $(ECO_CHAIN)))),6_final)

# Detailed routing starts only when global routing leaves timing at least this close. The antenna
# diodes load the long nets (0.3 ns of setup on the frozen netlist), so route.tcl repairs once more
# after them: -0.026 ns at ss on the frozen netlist's global route.
ROUTE_MIN_SETUP_SLACK ?= -0.1
ROUTE_MIN_HOLD_SLACK ?= -0.05
ROUTE_MAX_OVERFLOW ?= 0
export ROUTE_MIN_SETUP_SLACK ROUTE_MIN_HOLD_SLACK ROUTE_MAX_OVERFLOW

# clock gates copied by placement, then the clock tree and post-tree repair
cts: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/4_1_gates.odb: $(call hashes,flow/clock_gates.tcl $(FLOW_DIR)/3_place.odb) $(STAGE_INPUTS) $(SDC_INPUTS) | $(LOGS)
	$(OPENROAD) flow/clock_gates.tcl 2>&1 | tee $(LOGS)/4_1_gates.log
	grep '^clock gates:' $(LOGS)/4_1_gates.log
$(FLOW_DIR)/4_cts.odb: $(call hashes,flow/cts.tcl $(FLOW_DIR)/4_1_gates.odb) $(STAGE_INPUTS) $(SDC_INPUTS) | $(LOGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log
	grep '^clock tree:' $(LOGS)/4_cts.log

# Detailed routing is the one step that keeps many threads busy: the stages that run the detailed
# router take ROUTE_THREADS, the rest NUM_THREADS. Both are pinned, so that a stage repeats exactly.
ROUTE_THREADS ?= 14

# global route, repair and antennas, then detailed route, antenna rounds and fill
route: $(FLOW_DIR)/5_route.odb
$(FLOW_DIR)/5_route.odb: private override NUM_THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/5_1_grt.odb $(FLOW_DIR)/5_route.guide &: $(call hashes,flow/route.tcl flow/route_layers.tcl $(FLOW_DIR)/4_cts.odb) $(STAGE_INPUTS) $(SDC_INPUTS) | $(LOGS)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log
	grep -E '^global route:' $(LOGS)/5_1_grt.log
$(FLOW_DIR)/5_route.odb: $(call hashes,flow/droute.tcl $(FLOW_DIR)/5_1_grt.odb $(CELLS_DIR)/approved.txt) $(STAGE_INPUTS) $(SDC_INPUTS) | $(LOGS)
	$(OPENROAD) flow/droute.tcl 2>&1 | tee $(LOGS)/5_route.log
	grep -E '^detailed route:' $(LOGS)/5_route.log

# final database, DEF, netlist, extracted timing and picture
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/final.png
$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v &: $(call hashes,flow/finish.tcl $(FLOW_DIR)/5_route.odb) $(STAGE_INPUTS) $(SDC_INPUTS) | $(LOGS)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log
	grep '^final:' $(LOGS)/6_final.log
$(FLOW_DIR)/final.png: $(call hashes,scripts/layout_image.tcl $(FLOW_DIR)/$(SIGNOFF_STAGE).odb) $(STAGE_INPUTS) | $(LOGS)
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$(FLOW_DIR)/$(SIGNOFF_STAGE).odb IMAGE_PNG=$@ $(OPENROAD) scripts/layout_image.tcl 2>&1 | tee $(LOGS)/final_image.log

# GDS from the DEF, with the kit's cell and SRAM layouts. The .lyt names its LEFs relative to the
# DEF's folder, so it is made for that folder; from elsewhere the GDS would lose its vias.
KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/,sky130_sram_1kbyte_1rw1r_32x256_8.gds sky130_sram_2kbyte_1rw1r_32x512_8.gds)
LEF_FILES := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(FLOW_DIR)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(FLOW_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
$(FLOW_DIR)/klayout.lyt: $(call hashes,$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt) $(VIEWS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    --output $@ --lef-files $(LEF_FILES) --reference-dir $(FLOW_DIR)

# Streaming: the LEF cells that the DEF brings are emptied and filled from the layouts. Pins are
# copied from the pin datatype (16) to drawing (20), so that every deck sees their metal, and the
# stream fails on a cell without a layout.
define stream_gds
import sys
import klayout.db as db
def_file, gds_file, tech_file, top_name = sys.argv[1:5]
technology = db.Technology()
technology.load(tech_file)
layout = db.Layout()
layout.read(def_file, technology.load_layout_options)
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in sys.argv[5:]:
    layout.read(path)
empty = [cell.name for cell in top.each_child_cell() if layout.cell(cell).is_empty()]
if empty:
    sys.exit("cells without a layout: " + " ".join(empty[:10]))
for number in range(67, 73):
    pins = db.Region(top.shapes(layout.layer(number, 16)))
    top.shapes(layout.layer(number, 20)).insert(pins)
    print(f"layer {number}: {pins.count()} pin shapes copied to drawing")
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(top_name).copy_tree(top)
output.write(gds_file)
print(f"{gds_file}: {len(list(output.each_cell()))} cells")
endef
export stream_gds

gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%.def $(FLOW_DIR)/klayout.lyt $(KIT_GDS) | $(LOGS)
	$(PYTHON_EXE) -c "$$stream_gds" $< $@ $(FLOW_DIR)/klayout.lyt napoli_wde $(KIT_GDS) 2>&1 | tee $(LOGS)/$*_gds.log

# ECO on the routed database: each stage reads a list of fixes and repairs (flow/eco.tcl) and may
# end with antenna rounds. ECO_CHAIN holds the stages in order, each as FROM>TO>LIST>ANTENNA_ROUNDS.
# The lists in eco/ belong to earlier layouts, whose instance names they use, and run at the commits
# that the README names; this layout's chain is empty.
eco: $(FLOW_DIR)/$(SIGNOFF_STAGE).gds
define eco_pass
$$(FLOW_DIR)/$(1).odb $$(FLOW_DIR)/$(1).def $$(FLOW_DIR)/$(1).v: private override NUM_THREADS = $$(ROUTE_THREADS)
$$(FLOW_DIR)/$(1).odb $$(FLOW_DIR)/$(1).def $$(FLOW_DIR)/$(1).v &: $$(call hashes,flow/eco.tcl flow/reroute.tcl $$(FLOW_DIR)/$(2).odb $(3) $$(CELLS_DIR)/approved.txt) $$(STAGE_INPUTS) $$(SDC_INPUTS) | $$(LOGS)
	ECO_FROM=$(2) ECO_TO=$(1) ECO_LIST=$(3) ECO_ANTENNA_ROUNDS=$(4) $$(OPENROAD) flow/eco.tcl 2>&1 | tee $$(LOGS)/$(1).log
	grep '^eco:' $$(LOGS)/$(1).log
endef
eco_field = $(word $(1),$(subst >, ,$(2)))
$(foreach link,$(ECO_CHAIN),$(eval $(call eco_pass,$(call eco_field,2,$(link)),$(call eco_field,1,$(link)),$(call eco_field,3,$(link)),$(call eco_field,4,$(link)))))
# every ECO stage, each of whose netlists the approved-cell check reads
ECO_STAGES := $(foreach link,$(ECO_CHAIN),$(call eco_field,2,$(link)))

# Hand-off views, each timing model in a session of its own
HANDOFF_DIR ?= build/handoff
HANDOFF_STAGE ?= $(SIGNOFF_STAGE)
handoff: $(HANDOFF_DIR)/napoli_wde.gds
$(HANDOFF_DIR)/napoli_wde.gds: $(call hashes,flow/handoff.tcl $(FLOW_DIR)/$(HANDOFF_STAGE).odb $(FLOW_DIR)/$(HANDOFF_STAGE).gds) $(STAGE_INPUTS) $(SDC_INPUTS) | $(LOGS)
	mkdir -p $(HANDOFF_DIR)
	for corner in ss tt ff; do \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(FLOW_DIR)/$(HANDOFF_STAGE).odb HANDOFF_CORNER=$$corner \
	        $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/handoff_$$corner.log; \
	done
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(FLOW_DIR)/$(HANDOFF_STAGE).odb HANDOFF_CORNER=ss HANDOFF_MODE=shift \
	    $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/handoff_shift.log
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(FLOW_DIR)/$(HANDOFF_STAGE).odb HANDOFF_CORNER=views \
	    $(OPENROAD) flow/handoff.tcl 2>&1 | tee $(LOGS)/handoff_views.log
	cp $(FLOW_DIR)/$(HANDOFF_STAGE).gds $@
	ls -l $(HANDOFF_DIR)

# Hold buffers against 8% of the standard-cell area. HOLD_LIMIT_PCT=0.01 shows the check failing.
HOLD_LIMIT_PCT ?= 8
HOLD_DB ?= $(FLOW_DIR)/$(SIGNOFF_STAGE).odb
check-hold: $(HOLD_DB) | $(LOGS)
	HOLD_DB=$(HOLD_DB) HOLD_BASE_DB=$(FLOW_DIR)/3_place.odb HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) \
	    $(OPENROAD) scripts/check_hold_buffers.tcl 2>&1 | tee $(LOGS)/check_hold.log
check-hold-failing: $(HOLD_DB) | $(LOGS)
	! $(MAKE) --no-print-directory check-hold HOLD_LIMIT_PCT=0.01

# SRAM address and mask pin drive and read paths with the planned access, at ss and ff.
# SRAM_PIN_LIMIT_NS=0.01 shows the check failing.
SRAM_DB ?= $(FLOW_DIR)/$(SIGNOFF_STAGE).odb
check-sram: $(SRAM_DB) | $(LOGS)
	CHECK_DB=$(SRAM_DB) $(if $(SRAM_PIN_LIMIT_NS),SRAM_PIN_LIMIT_NS=$(SRAM_PIN_LIMIT_NS)) \
	    $(OPENROAD) scripts/check_sram.tcl 2>&1 | tee $(LOGS)/check_sram.log
