# Hampi-PNA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
B := $(BUILD)/hampi_pna
export FLOW_BUILD := $(B)

OPENROAD ?= openroad
PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF ?= signoff

include tools/tools.mk

RTL := $(filter-out rtl/hampi_pna.sv,$(sort $(wildcard rtl/*.sv))) rtl/hampi_pna.sv
SDC := $(wildcard constraints/*.sdc)
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CORNERS := ss_100C_1v60 ff_n40C_1v95
GDS_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(B)/sram_512x32.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_VIEWS)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
LAYOUT_CHECKS := slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics,placement,macros,grid,routing,antenna,power,ir,drc,lvs
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FLOW_HOOKS) $(SDC) $(B)/sram_512x32_tt.lib $(B)/sram_512x32.lef
LATE_COMMON := $(FLOW_COMMON) $(B)/sram_512x32_tt_fast.lib

.PHONY: all synth floorplan pdn place picture early check-floorplan ci-flow cts route final views eco-margin signoff-layout clean FORCE

all: final views

# Write each stage's inputs by content. The file changes, and the stage
# runs again, only when one of them does, whatever the dates say.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Run one stage into its log, and show the end of the log if it fails
define run_stage
	@echo "$(1): running, log in $(B)/$(1).log"
	@$(2) > $(B)/$(1).log 2>&1 || { tail -40 $(B)/$(1).log; echo "$(1): FAILED"; exit 1; }
	@echo "$(1): done"
endef

# SRAM views for the flow. The Liberty copy drops the 0.04 ns transition
# limit on the address and mask pins, which no cell can meet; sign-off
# lists those pins. The LEF copy gives every input pin a gate area, so that
# antenna repair sees the macro's gates.
$(B)/sram_512x32_tt.lib: $(SRAM_VIEWS)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The timer takes a library once, so the fast corner reads the same
# typical view under another library name.
$(B)/sram_512x32_tt_fast.lib: $(B)/sram_512x32_tt.lib
	sed '1s/^library (\([^)]*\))/library (\1_fast)/' $< > $@

$(B)/sram_512x32.lef: $(SRAM_VIEWS)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Synthesis
synth: $(B)/synth.v

$(B)/synth.inputs: $(RTL) $(SDC) tools/synth.tcl $(B)/sram_512x32_tt.lib FORCE
	$(call record_inputs,$(SYNTH_VERSION))

$(B)/synth.v: $(B)/synth.inputs
	$(call run_stage,synth,$(SYNTH) $(B) constraints/func.sdc $(B)/sram_512x32_tt.lib $(RTL))
	@tail -9 $(B)/synth_results.txt | head -4

# Floorplan, pins, taps and scan flops
floorplan: $(B)/floorplan.odb

$(B)/floorplan.inputs: $(B)/synth.v flow/floorplan.tcl flow/pins.tcl flow/scan_replace.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs,$(PNR_VERSION))

$(B)/floorplan.odb: $(B)/floorplan.inputs
	$(call run_stage,floorplan,$(PNR) flow/floorplan.tcl)

# Power grid
pdn: $(B)/pdn.odb

$(B)/pdn.inputs: $(B)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs,$(PNR_VERSION))

$(B)/pdn.odb: $(B)/pdn.inputs
	$(call run_stage,pdn,$(PNR) flow/pdn.tcl)

# Global placement, scan chains, repair and detailed placement
place: $(B)/place.odb

$(B)/place.inputs: $(B)/pdn.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs,$(PNR_VERSION))

$(B)/place.odb: $(B)/place.inputs
	$(call run_stage,place,$(PNR) flow/place.tcl)
	@head -3 $(B)/place_timing.rpt
	@echo "after a trial global route:"; cat $(B)/place_global_route.rpt

# Picture of the placed design
picture: doc/placement.png

doc/placement.png: $(B)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/place.def PICTURE_FILE=$@ \
	    $(OPENROAD) -no_init -exit flow/image.tcl > $(B)/picture.log 2>&1

# Sign-off's early check of constraints and taps on the placed design
early: $(B)/place.odb
	$(SIGNOFF) run signoff/hampi_pna.toml -j 4 --out $(B)/signoff_early --early $(B)/place.def

# Floorplan and scan targets on the placed design
check-floorplan: $(B)/place.odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

ci-flow: place check-floorplan early

# Clock trees, timing repair at both corners, and the tree's own figures
cts: $(B)/cts.odb

$(B)/cts.inputs: $(B)/place.odb flow/cts.tcl scripts/clock_tree_report.tcl $(LATE_COMMON) FORCE
	$(call record_inputs,$(PNR_VERSION))

$(B)/cts.odb: $(B)/cts.inputs
	$(call run_stage,cts,$(PNR) flow/cts.tcl)
	@head -3 $(B)/cts_timing.rpt
	@for corner in $(CORNERS); do \
	    CLOCK_CORNER=$$corner CLOCK_DEF=$(B)/cts.def CLOCK_REPORT=$(B)/cts_clock_$$corner.rpt \
	        $(OPENROAD) -no_init -exit scripts/clock_tree_report.tcl > $(B)/cts_clock_$$corner.log 2>&1 \
	        || { tail -20 $(B)/cts_clock_$$corner.log; exit 1; }; \
	    head -4 $(B)/cts_clock_$$corner.rpt; \
	done

# Global route, antenna repair and detailed route
route: $(B)/route.odb

$(B)/route.inputs: $(B)/cts.odb flow/route.tcl $(LATE_COMMON) FORCE
	$(call record_inputs,$(PNR_VERSION))

$(B)/route.odb: $(B)/route.inputs
	$(call run_stage,route,$(PNR_ROUTE) flow/route.tcl)
	@cat $(B)/route_global.rpt | head -3

# Fill, extraction at both corners, the final database, netlist and GDS
final: $(B)/final.gds

$(B)/final.inputs: $(B)/route.odb flow/final.tcl flow/gds.py $(LATE_COMMON) FORCE
	$(call record_inputs,$(PNR_VERSION))

$(B)/final.odb: $(B)/final.inputs
	$(call run_stage,final,$(PNR) flow/final.tcl)
	@head -3 $(B)/final_timing.rpt

$(B)/final.gds: $(B)/final.odb
	$(call run_stage,gds,GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	    $(PYTHON) flow/gds.py $(B)/final.def $@ $(PLATFORM_DIR)/sky130hd.lyt)

# Hand-off views: LEF, Liberty at each corner (one corner a session, so
# that one corner's delays do not leak into the other's view), SPEF, SDC
# and netlist
views: $(B)/views/hampi_pna.lef $(foreach corner,$(CORNERS),$(B)/views/hampi_pna_$(corner).lib)

$(B)/views/hampi_pna.lef: $(B)/final.gds flow/views.tcl
	@mkdir -p $(@D)
	$(call run_stage,views,$(PNR_VIEWS) flow/views.tcl)

$(B)/views/hampi_pna_%.lib: $(B)/final.odb flow/views.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_$*,VIEW_CORNER=$* $(PNR_VIEWS) flow/views.tcl)

# Hold and slew margin that the late change will need, on the routed base
eco-margin: $(B)/final.odb
	@for mode in func shift; do \
	    COUNT_MODE=$$mode COUNT_REPORT=$(B)/margin_$$mode.rpt \
	        $(OPENROAD) -no_init -exit scripts/eco_margin_count.tcl > $(B)/margin_$$mode.log 2>&1 \
	        || { tail -20 $(B)/margin_$$mode.log; exit 1; }; \
	    head -8 $(B)/margin_$$mode.rpt; \
	done

# Sign-off of the layout, from a configuration that points at this build
SIGNOFF_CONFIG ?= signoff/hampi_pna.toml

signoff-layout: $(B)/final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 --out $(B)/signoff_layout \
	    --only $(LAYOUT_CHECKS)

clean:
	rm -rf $(B)

include checks.mk
include ci.mk
