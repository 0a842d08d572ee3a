include flow/$(LEVEL)/config.mk

STAGE_DIR ?= build/$(LEVEL)
THREADS ?= 8
ROUTE_DRC_LIMIT ?= 0
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
# clock pins farther than this (um) from their tree buffer get a copy of it; empty for none
CLOCK_SINK_REACH ?=
# repair is the default and is named in the key only when it is off
ECO_REPAIR ?= 1
# an empty limit keeps the level's own slew limit in the ECO's repair
ECO_MAX_TRANSITION ?=
ECO_SETTINGS = $(if $(filter 0,$(ECO_REPAIR)),ECO_REPAIR) ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_MAX_TRANSITION ROUTE_DRC_LIMIT
ECO_THREADS := $(or $(ECO_THREADS),$(THREADS))
ROUTE_THREADS := $(or $(ROUTE_THREADS),$(THREADS))
FLOW_DIR = flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = build/platform/asap7
PLATFORM_KEY = build/platform/asap7.key

# hardened blocks inside this level, if any
BLOCKS ?=
BLOCK_PARAMETERS ?=
BLOCK_VIEWS ?=
BLOCK_GDS ?=

# pictures are drawn without a display
QT_QPA_PLATFORM = offscreen

.EXPORT_ALL_VARIABLES:
SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:

OPENROAD = /usr/bin/time -f "time: %e s elapsed, %M kB peak" openroad -no_init -no_splash -threads $(THREADS) -exit
KLAYOUT = /usr/bin/time -f "time: %e s elapsed, %M kB peak" klayout -b
TOOL_VERSIONS := $(shell yosys -V; openroad -version; klayout -v)

# each stage reruns when the contents of its inputs, the values of its settings or the tools change.
KEY = STAGE_SETTINGS="$(TOOL_VERSIONS) $(foreach name,$(1),$(name)=$($(name)))" scripts/stage_key.sh

SESSION_FILES = flow/common/session.tcl flow/common/platform.tcl flow/$(LEVEL)/setup.tcl $(SDC_FILE) $(PLATFORM_KEY) \
    $(BLOCK_VIEWS)
SESSION_SETTINGS = DESIGN_NAME MACROS VT_LIST DONT_USE_CELLS SDC_FILE FREE_PORTS THREADS
REPORT_FILES = flow/common/floorplan.tcl flow/common/report.tcl

.PHONY: synth floorplan pdn global-place place cts global-route route finish eco picture views ci FORCE
synth: $(STAGE_DIR)/synth.v
floorplan: $(STAGE_DIR)/floorplan.odb
pdn: $(STAGE_DIR)/pdn.odb
global-place: $(STAGE_DIR)/global_place.odb
place: $(STAGE_DIR)/place.odb
cts: $(STAGE_DIR)/cts.odb
global-route: $(STAGE_DIR)/global_route.odb
route: $(STAGE_DIR)/route.odb
eco: $(STAGE_DIR)/eco.odb
finish: $(STAGE_DIR)/final.gds $(STAGE_DIR)/final.png

# synthesis, in two processes: generic synthesis, then mapping
$(STAGE_DIR)/synth.key: FORCE
	@if [[ -z "$(strip $(RTL_FILES))" ]]; then echo "no RTL files for $(LEVEL)"; exit 1; fi
	@$(call KEY,$(SYNTH_SETTINGS)) $@ $(RTL_FILES) flow/common/synth.tcl flow/common/map.tcl \
	    flow/common/platform.tcl $(PLATFORM_KEY)

$(STAGE_DIR)/synth.v: $(STAGE_DIR)/synth.key
	yosys -c flow/common/synth.tcl -q -l $(STAGE_DIR)/synth.log
	yosys -c flow/common/map.tcl -q -l $(STAGE_DIR)/map.log
	mv $(STAGE_DIR)/synth.v.tmp $@
	@awk '/=== design hierarchy ===/{on=1; next} on && /^ +[0-9]/{print; seen=1; next} on && seen && /^$$/{exit}' \
	    $(STAGE_DIR)/synth_stat.txt

# floorplan, macros, pins, taps and scan flops
$(STAGE_DIR)/floorplan.key: $(STAGE_DIR)/synth.key FORCE
	@$(call KEY,$(SESSION_SETTINGS) $(FLOORPLAN_SETTINGS)) $@ $< $(SESSION_FILES) \
	    flow/common/floorplan.tcl flow/common/scan.tcl flow/$(LEVEL)/floorplan.tcl

$(STAGE_DIR)/floorplan.odb: $(STAGE_DIR)/floorplan.key $(STAGE_DIR)/synth.v
	$(OPENROAD) flow/$(LEVEL)/floorplan.tcl 2>&1 | tee $(STAGE_DIR)/floorplan.log

# power grid
$(STAGE_DIR)/pdn.key: $(STAGE_DIR)/floorplan.key FORCE
	@$(call KEY,$(SESSION_SETTINGS)) $@ $< $(SESSION_FILES) flow/$(LEVEL)/pdn.tcl

$(STAGE_DIR)/pdn.odb: $(STAGE_DIR)/pdn.key $(STAGE_DIR)/floorplan.odb
	$(OPENROAD) flow/$(LEVEL)/pdn.tcl 2>&1 | tee $(STAGE_DIR)/pdn.log

# global placement and scan chains
$(STAGE_DIR)/global_place.key: $(STAGE_DIR)/pdn.key FORCE
	@$(call KEY,$(SESSION_SETTINGS) $(GLOBAL_PLACE_SETTINGS)) $@ $< $(SESSION_FILES) \
	    flow/common/global_place.tcl flow/common/floorplan.tcl flow/common/scan.tcl \
	    $(wildcard flow/$(LEVEL)/global_place_hooks.tcl flow/$(LEVEL)/scan.tcl)

$(STAGE_DIR)/global_place.odb: $(STAGE_DIR)/global_place.key $(STAGE_DIR)/pdn.odb
	$(OPENROAD) flow/common/global_place.tcl 2>&1 | tee $(STAGE_DIR)/global_place.log

# repair, detailed placement and reports
$(STAGE_DIR)/place.key: $(STAGE_DIR)/global_place.key FORCE
	@$(call KEY,$(SESSION_SETTINGS) $(PLACE_SETTINGS)) $@ $< $(SESSION_FILES) \
	    flow/common/place.tcl $(REPORT_FILES) flow/common/image.py

$(STAGE_DIR)/place.odb: $(STAGE_DIR)/place.key $(STAGE_DIR)/global_place.odb
	$(OPENROAD) flow/common/place.tcl 2>&1 | tee $(STAGE_DIR)/place.log
	BOXES=$(STAGE_DIR)/place_boxes.txt PNG=$(STAGE_DIR)/place.png klayout -b -r flow/common/image.py

# clock tree, setup and hold repair
$(STAGE_DIR)/cts.key: $(STAGE_DIR)/place.key FORCE
	@$(call KEY,$(SESSION_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS)) $@ $< $(SESSION_FILES) \
	    flow/common/cts.tcl flow/common/clock.tcl $(REPORT_FILES) $(wildcard flow/$(LEVEL)/cts_hooks.tcl)

$(STAGE_DIR)/cts.odb: $(STAGE_DIR)/cts.key $(STAGE_DIR)/place.odb
	$(OPENROAD) flow/common/cts.tcl 2>&1 | tee $(STAGE_DIR)/cts.log

# global routing and repair on its wires
$(STAGE_DIR)/global_route.key: $(STAGE_DIR)/cts.key FORCE
	@$(call KEY,$(SESSION_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS)) $@ $< $(SESSION_FILES) \
	    flow/common/global_route.tcl flow/common/clock.tcl $(REPORT_FILES)

$(STAGE_DIR)/global_route.odb: $(STAGE_DIR)/global_route.key $(STAGE_DIR)/cts.odb
	$(OPENROAD) flow/common/global_route.tcl 2>&1 | tee $(STAGE_DIR)/global_route.log

# detailed routing
$(STAGE_DIR)/route.key: $(STAGE_DIR)/global_route.key FORCE
	@$(call KEY,$(SESSION_SETTINGS) $(ROUTE_SETTINGS)) $@ $< $(SESSION_FILES) flow/common/route.tcl

# detailed routing may run at its own thread count
$(STAGE_DIR)/route.key $(STAGE_DIR)/route.odb: private THREADS = $(ROUTE_THREADS)

$(STAGE_DIR)/route.odb: $(STAGE_DIR)/route.key $(STAGE_DIR)/global_route.odb
	$(OPENROAD) flow/common/route.tcl 2>&1 | tee $(STAGE_DIR)/route.log

# scripted ECO on the routed database: timing repair against extracted wires, output port buffers and
# detailed routing of the touched nets
$(STAGE_DIR)/eco.key: $(STAGE_DIR)/route.key FORCE
	@$(call KEY,$(SESSION_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS)) $@ $< $(SESSION_FILES) \
	    flow/common/eco.tcl flow/common/extract.tcl $(REPORT_FILES)

# the ECO's routing may run at its own thread count
$(STAGE_DIR)/eco.key $(STAGE_DIR)/eco.odb: private THREADS = $(ECO_THREADS)

$(STAGE_DIR)/eco.odb: $(STAGE_DIR)/eco.key $(STAGE_DIR)/route.odb
	EXTRACT_STAGE=route EXTRACT_SPEF=$(STAGE_DIR)/eco_before.spef EXTRACT_REPORT=$(STAGE_DIR)/eco_before_timing.rpt \
	    $(OPENROAD) flow/common/extract.tcl 2>&1 | tee $(STAGE_DIR)/eco_extract.log
	$(OPENROAD) flow/common/eco.tcl 2>&1 | tee $(STAGE_DIR)/eco.log
	rm -f $(STAGE_DIR)/eco_before.spef

# A level built on its blocks' clock-tree views repairs and reports its routed database on their final
# views, whose clock latency is that of the routed block. 'private' keeps the earlier stages on the views
# they were built with.
ifneq ($(FINAL_BLOCK_VIEW_DIR),)
$(STAGE_DIR)/eco.key $(STAGE_DIR)/eco.odb $(STAGE_DIR)/finish.key $(STAGE_DIR)/final.odb \
    $(STAGE_DIR)/views/views.key $(STAGE_DIR)/views/$(DESIGN_NAME).lef: private BLOCK_VIEW_DIR = $(FINAL_BLOCK_VIEW_DIR)
endif

# fill, final database, netlist, parasitics and layout
$(STAGE_DIR)/finish.key: $(STAGE_DIR)/eco.key FORCE
	@$(call KEY,$(SESSION_SETTINGS) SPEF_CORNERS BLOCK_GDS) $@ $< $(SESSION_FILES) \
	    flow/common/finish.tcl flow/common/clock.tcl $(REPORT_FILES) flow/common/gds.py $(BLOCK_GDS)

$(STAGE_DIR)/final.odb: $(STAGE_DIR)/finish.key $(STAGE_DIR)/eco.odb
	$(OPENROAD) flow/common/finish.tcl 2>&1 | tee $(STAGE_DIR)/finish.log

$(STAGE_DIR)/final.gds: $(STAGE_DIR)/final.odb
	DEF=$(STAGE_DIR)/final.def GDS=$@ $(KLAYOUT) -r flow/common/gds.py 2>&1 | tee $(STAGE_DIR)/gds.log

# floorplan picture of the final database, with its own key so that a change to the drawing reruns only
# the drawing
draw_picture = PICTURE_DB=$(1) BOXES=$(STAGE_DIR)/picture_boxes.txt $(OPENROAD) flow/common/picture.tcl && \
    BOXES=$(STAGE_DIR)/picture_boxes.txt PNG=$(2) klayout -b -r flow/common/picture.py

$(STAGE_DIR)/picture.key: $(STAGE_DIR)/final.odb FORCE
	@$(call KEY,BLOCKS) $@ $< flow/common/picture.tcl flow/common/picture.py

$(STAGE_DIR)/final.png: $(STAGE_DIR)/picture.key
	$(call draw_picture,$(STAGE_DIR)/final.odb,$@)

# redraws from PICTURE_DB alone, whatever built it, and runs no stage before it
PICTURE_DB ?= $(STAGE_DIR)/final.odb
PICTURE_PNG ?= $(STAGE_DIR)/final.png
picture: FORCE
	$(call draw_picture,$(PICTURE_DB),$(PICTURE_PNG))

# timing and abstract views for the level above, one session a corner
VIEWS_DIR ?= $(STAGE_DIR)/views
VIEWS_SOURCE ?= final
VIEWS_SDC = $(VIEWS_DIR)/$(DESIGN_NAME)_views.sdc
VIEWS_SETTINGS = DESIGN_NAME MACROS VT_LIST SDC_FILE FREE_PORTS VIEWS_SOURCE CLOCK_LAYER ABSTRACT_LEF_OPTIONS
VIEWS_INPUTS = $(STAGE_DIR)/$(VIEWS_SOURCE).odb $(if $(filter final,$(VIEWS_SOURCE)),$(foreach corner,$(SPEF_CORNERS),$(STAGE_DIR)/final_$(corner).spef))
views: $(VIEWS_DIR)/$(DESIGN_NAME).lef

$(VIEWS_DIR)/views.key: FORCE
	@for input in $(VIEWS_INPUTS); do \
	    if [[ ! -f $$input ]]; then echo "no $$input: run the $(LEVEL) flow to $(VIEWS_SOURCE) first"; exit 1; fi; \
	done
	@$(call KEY,$(VIEWS_SETTINGS)) $@ $(VIEWS_INPUTS) $(SDC_FILE) $(BLOCK_VIEWS) flow/common/views.tcl \
	    flow/common/session.tcl flow/common/platform.tcl $(PLATFORM_KEY)

# write_timing_model counts a driving cell on clk into every arc, so the views are written from an SDC without one
$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_DIR)/views.key
	grep -v '^set_driving_cell' $(SDC_FILE) > $(VIEWS_SDC)
	for corner in slow typical fast; do \
	    VIEW_CORNER=$$corner SDC_FILE=$(VIEWS_SDC) $(OPENROAD) flow/common/views.tcl 2>&1 | tee $(VIEWS_DIR)/views_$$corner.log; \
	done

# checks that CI holds the flow to, with each mode's SDC as sign-off reads it
ci: $(STAGE_DIR)/global_place.odb
	@for sdc in $(MODE_SDC_FILES); do \
	    log=$(STAGE_DIR)/ci_$$(basename $$sdc .sdc).log; \
	    SDC_FILE=$$sdc FREE_PORTS= $(OPENROAD) flow/common/ci_checks.tcl 2>&1 | tee $$log; \
	    if grep -E "WARNING STA-[0-9]+\] .*('[^']*' not found|no valid objects)" $$log; then \
	        echo "CI: $$sdc names objects that match nothing"; exit 1; \
	    fi; \
	done

# stand-alone constraints for the hand-off, one file for each mode and corner, with the port budgets
# counted from the register that the mode's SDC takes for the mean clock arrival on the final database
HANDOFF_SDC_DIR = $(STAGE_DIR)/handoff_sdc
HANDOFF_SDC_INPUTS = $(STAGE_DIR)/final.odb $(foreach corner,$(SPEF_CORNERS),$(STAGE_DIR)/final_$(corner).spef)
.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDC_DIR)/handoff_sdc.done

$(HANDOFF_SDC_DIR)/handoff_sdc.key: FORCE
	@for input in $(HANDOFF_SDC_INPUTS); do \
	    if [[ ! -f $$input ]]; then echo "no $$input: run the $(LEVEL) flow to the end first"; exit 1; fi; \
	done
	@$(call KEY,DESIGN_NAME MACROS VT_LIST MODE_SDC_FILES SPEF_CORNERS) $@ $(HANDOFF_SDC_INPUTS) $(MODE_SDC_FILES) \
	    $(BLOCK_VIEWS) flow/common/handoff_sdc.tcl flow/common/seq_liberty.tcl flow/common/session.tcl \
	    flow/common/platform.tcl $(PLATFORM_KEY)

$(HANDOFF_SDC_DIR)/handoff_sdc.done: $(HANDOFF_SDC_DIR)/handoff_sdc.key
	rm -f $(HANDOFF_SDC_DIR)/*.sdc
	for sdc in $(MODE_SDC_FILES); do \
	    for corner in $(SPEF_CORNERS); do \
	        output=$(HANDOFF_SDC_DIR)/$$(basename $$sdc .sdc)_$$corner.sdc; \
	        MODE_SDC=$$sdc HANDOFF_CORNER=$$corner HANDOFF_SDC=$$output $(OPENROAD) flow/common/handoff_sdc.tcl 2>&1 \
	            | tee $${output%.sdc}.log; \
	    done; \
	done
	touch $@
