# Hampi-PNA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
B := $(BUILD)/hampi_pna
export FLOW_BUILD := $(B)

OPENROAD ?= openroad
SIGNOFF ?= signoff

include tools/tools.mk

RTL := $(filter-out rtl/hampi_pna.sv,$(sort $(wildcard rtl/*.sv))) rtl/hampi_pna.sv
SDC := $(wildcard constraints/*.sdc)
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(FLOW_HOOKS) $(SDC) $(B)/sram_512x32_tt.lib $(B)/sram_512x32.lef

.PHONY: all synth floorplan pdn place picture early check-floorplan ci-flow clean FORCE

all: place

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

clean:
	rm -rf $(B)
