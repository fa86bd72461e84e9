# Hampi-PNA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
REVISION ?= hampi_pna
B := $(BUILD)/$(REVISION)
export FLOW_BUILD := $(B)

OPENROAD ?= openroad
PYTHON ?= $(or $(PYTHON_EXE),python3)
SIGNOFF ?= signoff

include tools/tools.mk

BASE_RTL := $(filter-out rtl/hampi_pna.sv,$(sort $(wildcard rtl/*.sv))) rtl/hampi_pna.sv
RTL := $(BASE_RTL)
SDC := $(wildcard constraints/*.sdc)
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
# Synthesis reads the revision's functional constraints, except where a
# revision lays out the base's netlist again
SYNTH_SDC = $(FUNC_SDC)
FLOORPLAN_TCL := flow/floorplan.tcl flow/pins.tcl flow/pin_rows.tcl
SAMP_PERIOD_NS := 12.207
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CORNERS := ss_100C_1v60 ff_n40C_1v95
# SRAM macro and the stem of the flow's copies of its views; the
# four-slot derivative names its own
SRAM_MACRO := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEW := sram_512x32
GDS_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(B)/$(SRAM_VIEW).lef
GDS_CELLS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_VIEWS)/gds/$(SRAM_MACRO).gds
LAYOUT_CHECKS := slack,electrical,clocks,sdc,constrained,exceptions,corners,parasitics,placement,macros,grid,routing,antenna,power,ir,drc,lvs
FLOW_COMMON = flow/settings.tcl flow/setup.tcl $(FLOW_SETTINGS) $(FLOW_HOOKS) $(SDC) $(B)/$(SRAM_VIEW)_tt.lib $(B)/$(SRAM_VIEW).lef
LATE_COMMON = $(FLOW_COMMON) $(B)/$(SRAM_VIEW)_tt_fast.lib

# The speed grade's RTL, constraints and settings, and the compact
# derivative's
include fast.mk
include compact.mk
include compact_m1.mk
include lp.mk
include s4.mk
export FLOW_FUNC_SDC := $(FUNC_SDC)
export FLOW_SHIFT_SDC := $(SHIFT_SDC)

.PHONY: clock-pin-slew all synth floorplan synchronizer-hold gds-layers pdn place picture routed-picture early check-floorplan check-floorplan-faults ci-flow cts route final eco eco-measure clock-reports views commit-views eco-margin signoff-layout clock-spread floorplan-figures scan-enable-slack sram-read-paths clean FORCE

all: final eco views

# Synchronizer hold at the fast corner in each mode, on the routed layout
synchronizer-hold: $(foreach mode,func shift,$(B)/synchronizer_hold_$(mode).rpt)

$(B)/synchronizer_hold_%.rpt: $(B)/final.odb scripts/synchronizer_hold.tcl flow/synchronizers.tcl
	@SYNC_LAYOUT=$(B) SYNC_MODE=$* SYNC_REPORT=$@ $(PNR_REPORT) scripts/synchronizer_hold.tcl > $(B)/synchronizer_hold_$*.log 2>&1 \
	    || { tail -20 $(B)/synchronizer_hold_$*.log; exit 1; }
	@tail -1 $@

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
$(B)/$(SRAM_VIEW)_tt.lib: $(SRAM_VIEWS)/lib/$(SRAM_MACRO)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The timer takes a library once, so the fast corner reads the same
# typical view under another library name.
$(B)/$(SRAM_VIEW)_tt_fast.lib: $(B)/$(SRAM_VIEW)_tt.lib
	sed '1s/^library (\([^)]*\))/library (\1_fast)/' $< > $@

$(B)/$(SRAM_VIEW).lef: $(SRAM_VIEWS)/lef/$(SRAM_MACRO).lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Synthesis
synth: $(B)/synth.v

$(B)/synth.inputs: $(RTL) $(SDC) tools/synth.tcl $(B)/$(SRAM_VIEW)_tt.lib FORCE
	$(call record_inputs,$(SYNTH_VERSION) $(SYNTH_SDC))

$(B)/synth.v: $(B)/synth.inputs
	$(call run_stage,synth,$(SYNTH) $(B) $(SYNTH_SDC) $(B)/$(SRAM_VIEW)_tt.lib $(RTL))
	@tail -9 $(B)/synth_results.txt | head -4

# Floorplan, pins, taps and scan flops
floorplan: $(B)/floorplan.odb

$(B)/floorplan.inputs: $(B)/synth.v $(FLOORPLAN_TCL) flow/scan_replace.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs,$(PNR_VERSION))

$(B)/floorplan.odb: $(B)/floorplan.inputs
	$(call run_stage,floorplan,$(PNR) $(firstword $(FLOORPLAN_TCL)))

# Power grid
pdn: $(B)/pdn.odb

$(B)/pdn.inputs: $(B)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call record_inputs,$(PNR_VERSION))

$(B)/pdn.odb: $(B)/pdn.inputs
	$(call run_stage,pdn,$(PNR) flow/pdn.tcl)

# Global placement, scan chains, repair and detailed placement
place: $(B)/place.odb

$(B)/place.inputs: $(B)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/read_registers.tcl flow/spare_cells.tcl flow/synchronizers.tcl flow/sram_input_buffers.tcl flow/spare_reach.tcl $(FLOW_COMMON) FORCE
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

# Picture of the routed layout of this revision
routed-picture: doc/$(REVISION)_routed.png

doc/$(REVISION)_routed.png: $(B)/final.gds flow/image.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/final.def PICTURE_FILE=$@ PICTURE_DENSITY=false \
	    $(OPENROAD) -no_init -exit flow/image.tcl > $(B)/routed_picture.log 2>&1

# Sign-off's early check of constraints and taps on the placed design
early: $(B)/place.odb
	$(SIGNOFF) run signoff/$(REVISION).toml -j 4 --out $(B)/signoff_early --early $(B)/place.def

# Floorplan and scan targets on the placed design
check-floorplan: $(B)/place.odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Bad copies of the compact derivative's placed DEF, each of which the
# floorplan check must fail on its own rule
check-floorplan-faults: $(B)/place.odb
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/check_floorplan_faults.py

ci-flow: place check-floorplan early

# Floorplan figures at placement: slack and room for wires after a global
# route with the routing stage's capacity cuts, and a static IR drop
# estimate with the straps fed at their west ends
floorplan-figures: $(B)/judge.rpt $(B)/early_ir.rpt

$(B)/judge.rpt: $(B)/place.odb scripts/floorplan_judge.tcl
	@JUDGE_LAYOUT=$(B) JUDGE_REPORT=$@ $(PNR_REPORT) scripts/floorplan_judge.tcl > $(B)/judge.log 2>&1 \
	    || { tail -20 $(B)/judge.log; exit 1; }
	@sed -n '/Final congestion report/,/Total wirelength/p' $(B)/judge.log >> $@
	@head -4 $@; grep -E '^Total ' $@

$(B)/early_ir.rpt: $(B)/place.odb scripts/early_ir.tcl
	@IR_LAYOUT=$(B) IR_REPORT=$@ $(PNR_REPORT) scripts/early_ir.tcl > $(B)/early_ir.log 2>&1 \
	    || { tail -20 $(B)/early_ir.log; exit 1; }
	@grep -E '^early_ir:|Percentage drop' $(B)/early_ir.log | tee -a $@
	@[ $$(grep -c 'Percentage drop' $@) -eq 2 ] || { echo "early_ir: no drop figure for both nets"; exit 1; }

# Clock trees, timing repair at both corners, and the tree's own figures
cts: $(B)/cts.odb

$(B)/cts.inputs: $(B)/place.odb flow/cts.tcl flow/gate_clock_pins.tcl flow/macro_pins.tcl flow/spare_flop_leaves.tcl flow/spare_reach.tcl flow/synchronizers.tcl scripts/clock_tree_report.tcl $(LATE_COMMON) FORCE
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

$(B)/route.inputs: $(B)/cts.odb flow/route.tcl flow/slow_nets.tcl $(LATE_COMMON) FORCE
	$(call record_inputs,$(PNR_VERSION))

$(B)/route.odb: $(B)/route.inputs
	$(call run_stage,route,$(PNR_ROUTE) flow/route.tcl)
	@cat $(B)/route_global.rpt | head -3

# Fill, extraction at both corners, the final database, netlist and GDS
final: $(B)/final.gds

# The metal stepping makes its final layout by a change of the compact
# derivative's (compact_m1.mk)
ifneq ($(REVISION),$(COMPACT_M1))
$(B)/final.inputs: $(B)/route.odb flow/final.tcl flow/gds.py $(LATE_COMMON) FORCE
	$(call record_inputs,$(PNR_VERSION))

$(B)/final.odb: $(B)/final.inputs
	$(call run_stage,final,$(PNR) flow/final.tcl)
	@head -3 $(B)/final_timing.rpt
endif

$(B)/final.gds: $(B)/final.odb
	$(call run_stage,gds,GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	    $(PYTHON) flow/gds.py $(B)/final.def $@ $(PLATFORM_DIR)/sky130hd.lyt)

# Second stepping: the late change on the routed base, which stays as
# it is, into its own folder
E := $(BUILD)/hampi_pna_eco
ECO_SDC := eco/func.sdc eco/shift.sdc
MODES := func shift

eco: $(E)/final.gds eco-measure

$(E)/eco.inputs: $(B)/final.odb eco/eco.tcl flow/slow_nets.tcl $(ECO_SDC) $(LATE_COMMON) FORCE
	$(call record_inputs,$(PNR_VERSION))

$(E)/final.odb: $(E)/eco.inputs
	@echo "eco: running, log in $(E)/eco.log"
	@ECO_BUILD=$(E) $(PNR_ROUTE) eco/eco.tcl > $(E)/eco.log 2>&1 || { tail -40 $(E)/eco.log; echo "eco: FAILED"; exit 1; }
	@grep '^eco: changed' $(E)/eco.log

$(E)/final.gds: $(E)/final.odb
	@echo "eco gds: running, log in $(E)/gds.log"
	@GDS_LEFS="$(GDS_LEFS)" GDS_CELLS="$(GDS_CELLS)" \
	    $(PYTHON) flow/gds.py $(E)/final.def $@ $(PLATFORM_DIR)/sky130hd.lyt > $(E)/gds.log 2>&1 \
	    || { tail -20 $(E)/gds.log; echo "eco gds: FAILED"; exit 1; }

# Timing of both revisions at the second stepping's limits, each mode in
# a session of its own
eco-measure: $(foreach rev,base eco,$(foreach mode,$(MODES),$(E)/measure/$(rev)_$(mode).rpt))

$(E)/measure/base_%.rpt: $(B)/final.odb eco/measure.tcl $(ECO_SDC)
	@mkdir -p $(@D)
	@MEASURE_MODE=$* MEASURE_LAYOUT=$(B) MEASURE_REPORT=$@ $(PNR_REPORT) eco/measure.tcl > $(@D)/base_$*.log 2>&1 \
	    || { tail -20 $(@D)/base_$*.log; exit 1; }
	@head -2 $@; grep -h 'slow_data_nets\|worst_data' $@

$(E)/measure/eco_%.rpt: $(E)/final.odb eco/measure.tcl $(ECO_SDC)
	@mkdir -p $(@D)
	@MEASURE_MODE=$* MEASURE_LAYOUT=$(E) MEASURE_REPORT=$@ $(PNR_REPORT) eco/measure.tcl > $(@D)/eco_$*.log 2>&1 \
	    || { tail -20 $(@D)/eco_$*.log; exit 1; }
	@head -2 $@; grep -h 'slow_data_nets\|worst_data' $@

# Clock tree figures of a routed revision at each corner, one corner a
# session, on the revision's own extraction
$(E)/clock_%.rpt: $(E)/final.odb scripts/routed_clock_report.tcl
	@CLOCK_CORNER=$* CLOCK_LAYOUT=$(E) CLOCK_REPORT=$@ $(PNR_REPORT) scripts/routed_clock_report.tcl \
	    > $(E)/clock_$*.log 2>&1 || { tail -20 $(E)/clock_$*.log; exit 1; }
	@head -4 $@

$(B)/clock_%.rpt: $(B)/final.odb scripts/routed_clock_report.tcl
	@CLOCK_CORNER=$* CLOCK_LAYOUT=$(B) CLOCK_REPORT=$@ $(PNR_REPORT) scripts/routed_clock_report.tcl \
	    > $(B)/clock_$*.log 2>&1 || { tail -20 $(B)/clock_$*.log; exit 1; }
	@head -4 $@

# Setup slack from each SRAM's read data at ss, and how far its read
# registers lie from their read pins, on the routed layout's extraction
sram-read-paths: $(B)/sram_read_paths.rpt

$(B)/sram_read_paths.rpt: $(B)/final.odb scripts/sram_read_paths.tcl
	@READ_LAYOUT=$(B) READ_REPORT=$@ $(PNR_REPORT) scripts/sram_read_paths.tcl > $(B)/sram_read_paths.log 2>&1 \
	    || { tail -5 $(B)/sram_read_paths.log; cat $@; exit 1; }
	@cat $@

# Slew at the clock pins of the clock gates and the SRAMs at tt, which
# sign-off's clock pin slew leaves out, counted against the same limit,
# on the extraction of the revision's sign-off run (SLEW_RUN). A
# measurement: it fails only when it can't read its inputs.
SLEW_RUN ?= $(BUILD)/signoff/$(REVISION)
CLOCK_PIN_SLEW_LIMIT := 0.150

clock-pin-slew: $(B)/final.odb scripts/clock_pin_slew.tcl
	@rm -f $(B)/clock_pin_slew.rpt
	@SLEW_LAYOUT=$(B) SLEW_SPEF=$(SLEW_RUN)/parasitics/tt_025C_1v80.spef SLEW_LIMIT=$(CLOCK_PIN_SLEW_LIMIT) \
	    SLEW_REPORT=$(B)/clock_pin_slew.rpt $(PNR_REPORT) scripts/clock_pin_slew.tcl > $(B)/clock_pin_slew.log 2>&1 \
	    || { tail -5 $(B)/clock_pin_slew.log; exit 1; }
	@grep '^clock_pin_slew: measured' $(B)/clock_pin_slew.rpt \
	    || { echo "clock_pin_slew: no summary in $(B)/clock_pin_slew.rpt"; exit 1; }

# Worst shift-mode setup and hold slack from scan_en at both corners, on
# the routed layout's extraction
scan-enable-slack: $(B)/scan_enable_slack.rpt

$(B)/scan_enable_slack.rpt: $(B)/final.odb scripts/scan_enable_slack.tcl
	@SLACK_LAYOUT=$(B) SLACK_REPORT=$@ $(PNR_REPORT) scripts/scan_enable_slack.tcl > $(B)/scan_enable_slack.log 2>&1 \
	    || { tail -20 $(B)/scan_enable_slack.log; exit 1; }
	@grep -E '^scan_en [a-z_0-9]+ +setup|worst_slew' $@

clock-reports: $(foreach dir,$(B) $(if $(filter hampi_pna,$(REVISION)),$(E)),$(foreach corner,$(CORNERS),$(dir)/clock_$(corner).rpt))

# Sample-clock arrival at every register, at the tree stage on estimated
# wires and on the final layout's extraction, and what changed between
# them (the routed clock spread traced to its source)
$(B)/clock_spread_%.txt: $(B)/%.odb scripts/clock_spread_trace.tcl
	@SPREAD_LAYOUT=$(B) SPREAD_STAGE=$* SPREAD_OUT=$@ SPREAD_NETS_OUT=$(B)/clock_spread_$*_nets.txt $(PNR_REPORT) scripts/clock_spread_trace.tcl \
	    > $(B)/clock_spread_$*.log 2>&1 || { tail -20 $(B)/clock_spread_$*.log; exit 1; }

$(B)/clock_spread.rpt: $(B)/clock_spread_cts.txt $(B)/clock_spread_final.txt scripts/clock_spread_summary.py
	@$(PYTHON) scripts/clock_spread_summary.py $(B)/clock_spread_cts.txt $(B)/clock_spread_final.txt $@

clock-spread: $(B)/clock_spread.rpt

# Hand-off views of each revision: LEF, Liberty at each corner (one
# corner a session, so that one corner's delays do not leak into the
# other's view), SPEF, SDC of both modes, netlist and GDS
define revision_views
$(1)/views/$(2).lef: $(1)/final.gds flow/views.tcl $(3) $(4)
	@mkdir -p $$(@D)
	@echo "views: $(2), log in $(1)/views.log"
	@VIEW_LAYOUT=$(1) VIEW_NAME=$(2) FLOW_FUNC_SDC=$(3) FLOW_SHIFT_SDC=$(4) $$(PNR_VIEWS) flow/views.tcl > $(1)/views.log 2>&1 \
	    || { tail -20 $(1)/views.log; echo "views: FAILED"; exit 1; }

$(1)/views/$(2)_%.lib: $(1)/final.odb flow/views.tcl $(3)
	@mkdir -p $$(@D)
	@echo "views: $(2) at $$*, log in $(1)/views_$$*.log"
	@VIEW_CORNER=$$* VIEW_LAYOUT=$(1) VIEW_NAME=$(2) FLOW_FUNC_SDC=$(3) FLOW_SHIFT_SDC=$(4) $$(PNR_VIEWS) flow/views.tcl > $(1)/views_$$*.log 2>&1 \
	    || { tail -20 $(1)/views_$$*.log; echo "views: FAILED"; exit 1; }
endef
$(eval $(call revision_views,$(B),$(REVISION),$(FUNC_SDC),$(SHIFT_SDC)))
$(eval $(call revision_views,$(E),hampi_pna_eco,eco/func.sdc,eco/shift.sdc))

# Views of this revision, and of the second stepping with the base
VIEW_PAIRS := $(B):$(REVISION) $(if $(filter hampi_pna,$(REVISION)),$(E):hampi_pna_eco)
BUILT_VIEWS := $(foreach pair,$(VIEW_PAIRS),\
    $(word 1,$(subst :, ,$(pair)))/views/$(word 2,$(subst :, ,$(pair))).lef \
    $(foreach corner,$(CORNERS),$(word 1,$(subst :, ,$(pair)))/views/$(word 2,$(subst :, ,$(pair)))_$(corner).lib))

RUNS_TABLES := $(foreach pair,$(VIEW_PAIRS),$(word 1,$(subst :, ,$(pair)))/views/runs.csv)

views: $(BUILT_VIEWS) $(RUNS_TABLES)

# Hand the runs table over with each revision's views
$(RUNS_TABLES): runs/runs.csv
	@mkdir -p $(@D)
	cp $< $@

# Copy the built LEF and Liberty views of the base and the second stepping
# into views/, where they are committed. The speed grade has its own
# target, fast-commit-views, so that neither overwrites the other.
commit-views: $(BUILT_VIEWS)
	@mkdir -p views
	cp $(BUILT_VIEWS) views/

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
	rm -rf $(B) $(E)

include checks.mk
include ci.mk
