# Continuous integration and the full sign-off

CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES ?= 8
CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
HOLD_LIMIT_PCT ?= 8

.PHONY: ci ci-bench ci-rtl hold-share signoff

# CI runs two chains side by side, each one target at a time. The bench
# chain holds the sign-off bench checks. The flow chain holds the flow
# through placement with its own checks and the equivalence of the placed
# netlist with the RTL, for the base, the speed grade and the compact
# derivative, whose RTL and bench are the base's. It also holds the metal
# stepping's bench and the proof of its synthesized netlist, and the power
# recovery revision's bench, SRAM clock gate check and zoom select check,
# and the four-slot derivative's SRAM clock gate check and zoom select
# check, the latter a bench run of its resets case, and the abstract
# outline check's self-test, which takes about a second. The stepping's
# layout needs the derivative's routed one, the power recovery revision's
# and the four-slot derivative's layouts and proofs take another ten
# minutes each, and the four-slot derivative's whole bench eight, so CI
# leaves them to the sign-off run.
CI_CHAINS := bench flow
CI_CHAIN_bench := ci-bench fast-ci-bench
CI_CHAIN_flow := four-state power-up fast-four-state fast-power-up compact-m1-four-state compact-m1-power-up \
    lp-four-state lp-power-up s4-four-state s4-power-up ci-flow equiv fast-ci-flow fast-equiv compact-ci-flow compact-check-floorplan-faults compact-equiv \
    compact-m1-ci-bench compact-m1-equiv lp-ci-bench lp-sram-gate-check lp-zoom-select-check \
    s4-sram-gate-check s4-zoom-select-check abstract-outline-test
CI_LOGS := $(BUILD)/ci

# Share out CI_CORES. The flow chain's tools run on 4 cores, and the bench
# chain's sign-off runs take the rest.
CI_CORES_flow := 4
CI_CORES_bench = $(shell echo $$(( $(CI_CORES) > $(CI_CORES_flow) ? $(CI_CORES) - $(CI_CORES_flow) : 1 )))

ci: ci-rtl fast-ci-rtl compact-m1-ci-rtl lp-ci-rtl s4-ci-rtl
	$(MAKE) -j 2 $(addprefix ci-chain-,$(CI_CHAINS))

# Patched RTL copies, made before the chains start, since both chains read
# them and either would otherwise write them
ci-rtl: $(RTL)

# Run one chain with its own share of the cores, each line tagged with the
# chain's name, and keep its log
.PHONY: $(addprefix ci-chain-,$(CI_CHAINS))
$(addprefix ci-chain-,$(CI_CHAINS)): ci-chain-%:
	@mkdir -p $(CI_LOGS)
	@echo "ci: $* chain on $(CI_CORES_$*) cores: $(CI_CHAIN_$*)"
	@start=$$(date +%s); status=0; \
	$(MAKE) -j1 CI_CORES=$(CI_CORES_$*) $(CI_CHAIN_$*) 2>&1 | tee $(CI_LOGS)/$*.log | sed -u 's/^/$*: /' || status=1; \
	echo "ci: $* chain $$([ $$status -eq 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s, log in $(CI_LOGS)/$*.log"; \
	exit $$status

# Coverage and mutants run on the base alone. The speed grade's patches
# add only assertions, so its coverage and mutants repeat the base's, point
# for point and mutant for mutant. The stepping's take about 15 minutes.
# The sign-off run gives both for every revision.
CI_BENCH_CHECKS := lock,design,bench

ci-bench: $(RTL)
	$(SIGNOFF) run signoff/$(REVISION).toml --only $(if $(filter hampi_pna,$(REVISION)),$(CI_CHECKS),$(CI_BENCH_CHECKS)) \
	    -j $(CI_CORES) --out $(BUILD)/signoff-ci/$(REVISION)

# Share of cell area taken by hold buffers on the routed design
HOLD_LAYOUT ?= $(B)

hold-share: $(HOLD_LAYOUT)/final.gds
	@HOLD_DEF=$(HOLD_LAYOUT)/final.def HOLD_LEFS="$(TECH_LEF) $(CELL_LEF) $(B)/$(SRAM_VIEW).lef" \
	    HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) $(OPENROAD) -exit -no_init checks/hold_share.tcl \
	    > $(HOLD_LAYOUT)/hold_share.log 2>&1 || { tail -5 $(HOLD_LAYOUT)/hold_share.log; exit 1; }
	@grep '^hold_share:' $(HOLD_LAYOUT)/hold_share.log

# Build the seven revisions to GDS with their views, run the project's own
# checks on each, then the whole sign-off run of each, two at a time,
# because three side by side ran out of the machine's 48 GB. Each run
# starts at least a minute after the one before, so that no two write the
# record file at once. The base's and the power recovery revision's power
# by group come from their runs. Each step runs even if one before it
# fails, and the target fails if any did.
SIGNOFF_CORES ?= 7
SIGNOFF_PARALLEL ?= 2
F := $(BUILD)/$(FAST)
C := $(BUILD)/$(COMPACT)
M1 := $(BUILD)/$(COMPACT_M1)
L := $(BUILD)/$(LP)
S := $(BUILD)/$(S4)
SIGNOFF_DESIGNS := $(S4) hampi_pna hampi_pna_eco $(FAST) $(COMPACT) $(COMPACT_M1) $(LP)

signoff:
	@status=0; \
	$(MAKE) final eco views clock-reports || status=1; \
	$(MAKE) fast-final fast-views fast-clock-reports || status=1; \
	$(MAKE) compact-final compact-views compact-clock-reports || status=1; \
	$(MAKE) compact-m1-final compact-m1-views compact-m1-clock-reports compact-m1-gds-layers || status=1; \
	$(MAKE) lp-final lp-views lp-clock-reports || status=1; \
	$(MAKE) s4-final s4-views s4-clock-reports || status=1; \
	$(MAKE) check-floorplan equiv four-state power-up hold-share eco-margin slots4 || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(B)/final.v || status=1; \
	$(MAKE) abstract-outline || status=1; \
	$(MAKE) check-floorplan CHECK_PLACED_DEF=$(E)/final.def || status=1; \
	$(MAKE) equiv EQUIV_NETLIST=$(E)/final.v EQUIV_OUT=$(E)/checks/equiv || status=1; \
	$(MAKE) equiv-eco || status=1; \
	$(MAKE) hold-share HOLD_LAYOUT=$(E) || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(E)/final.v SCAN_OUT=$(E)/checks/scan_sim || status=1; \
	$(MAKE) abstract-outline ABSTRACT_LAYOUT=$(E) ABSTRACT_VIEW=hampi_pna_eco || status=1; \
	$(MAKE) REVISION=$(FAST) check-floorplan || status=1; \
	$(MAKE) REVISION=$(FAST) check-floorplan CHECK_PLACED_DEF=$(F)/final.def || status=1; \
	$(MAKE) REVISION=$(FAST) equiv equiv-layout || status=1; \
	$(MAKE) REVISION=$(FAST) four-state power-up hold-share || status=1; \
	$(MAKE) REVISION=$(FAST) scan-sim SCAN_NETLIST=$(F)/final.v SCAN_OUT=$(F)/checks/scan_sim_final || status=1; \
	$(MAKE) REVISION=$(FAST) abstract-outline || status=1; \
	$(MAKE) REVISION=$(COMPACT) check-floorplan check-floorplan-faults || status=1; \
	$(MAKE) REVISION=$(COMPACT) check-floorplan CHECK_PLACED_DEF=$(C)/final.def || status=1; \
	$(MAKE) REVISION=$(COMPACT) equiv equiv-layout || status=1; \
	$(MAKE) REVISION=$(COMPACT) four-state power-up hold-share sram-read-paths scan-enable-slack || status=1; \
	$(MAKE) REVISION=$(COMPACT) scan-sim SCAN_NETLIST=$(C)/final.v SCAN_POLARITY=$(C)/checks/final_scan_polarity.txt SCAN_OUT=$(C)/checks/scan_sim_final || status=1; \
	$(MAKE) REVISION=$(COMPACT) synchronizer-hold || status=1; \
	$(MAKE) REVISION=$(COMPACT) abstract-outline || status=1; \
	$(MAKE) REVISION=$(COMPACT) check-floorplan CHECK_PLACED_DEF=$(M1)/final.def || status=1; \
	$(MAKE) REVISION=$(COMPACT_M1) equiv four-state power-up hold-share synchronizer-hold || status=1; \
	$(MAKE) REVISION=$(COMPACT_M1) scan-sim SCAN_NETLIST=$(M1)/checks/final.v SCAN_POLARITY=$(M1)/checks/final_scan_polarity.txt SCAN_OUT=$(M1)/checks/scan_sim_final || status=1; \
	$(MAKE) REVISION=$(COMPACT_M1) abstract-outline || status=1; \
	$(MAKE) REVISION=$(LP) check-floorplan || status=1; \
	$(MAKE) REVISION=$(LP) check-floorplan CHECK_PLACED_DEF=$(L)/final.def || status=1; \
	$(MAKE) REVISION=$(LP) equiv equiv-layout || status=1; \
	$(MAKE) REVISION=$(LP) four-state power-up hold-share sram-read-paths scan-enable-slack sram-gate-check zoom-select-check || status=1; \
	$(MAKE) REVISION=$(LP) scan-sim SCAN_NETLIST=$(L)/final.v SCAN_POLARITY=$(L)/checks/final_scan_polarity.txt SCAN_OUT=$(L)/checks/scan_sim_final || status=1; \
	$(MAKE) REVISION=$(LP) synchronizer-hold abstract-compare || status=1; \
	$(MAKE) REVISION=$(LP) abstract-outline || status=1; \
	$(MAKE) REVISION=$(S4) check-floorplan check-outline-faults || status=1; \
	$(MAKE) REVISION=$(S4) check-floorplan CHECK_PLACED_DEF=$(S)/final.def || status=1; \
	$(MAKE) REVISION=$(S4) equiv equiv-layout || status=1; \
	$(MAKE) REVISION=$(S4) four-state power-up hold-share sram-read-paths scan-enable-slack sram-gate-check zoom-select-check || status=1; \
	$(MAKE) REVISION=$(S4) scan-sim SCAN_NETLIST=$(S)/final.v SCAN_POLARITY=$(S)/checks/final_scan_polarity.txt SCAN_OUT=$(S)/checks/scan_sim_final || status=1; \
	$(MAKE) REVISION=$(S4) synchronizer-hold || status=1; \
	$(MAKE) REVISION=$(S4) abstract-outline || status=1; \
	running=0; \
	for design in $(SIGNOFF_DESIGNS); do \
	    if [ $$running -ge $(SIGNOFF_PARALLEL) ]; then wait -n; running=$$((running - 1)); fi; \
	    [ $$running -eq 0 ] || sleep 60; \
	    rm -f $(BUILD)/signoff_$$design.status; \
	    { $(SIGNOFF) run signoff/$$design.toml -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/$$design \
	        > $(BUILD)/signoff_$$design.log 2>&1; echo $$? > $(BUILD)/signoff_$$design.status; } & \
	    running=$$((running + 1)); \
	done; \
	wait; \
	for design in $(SIGNOFF_DESIGNS); do \
	    echo "signoff: $$design"; grep -E '^(PASS|FAIL|ERROR|N/A|OPEN)|^SIGNOFF' $(BUILD)/signoff_$$design.log; \
	    [ "$$(cat $(BUILD)/signoff_$$design.status 2>/dev/null)" = 0 ] || { echo "signoff: $$design did not pass"; status=1; }; \
	done; \
	$(MAKE) power-groups || status=1; \
	$(MAKE) REVISION=$(LP) power-groups || status=1; \
	$(MAKE) clock-pin-slew || status=1; \
	$(MAKE) REVISION=$(LP) clock-pin-slew || status=1; \
	$(MAKE) REVISION=$(S4) power-groups || status=1; \
	$(MAKE) REVISION=$(S4) clock-pin-slew || status=1; \
	exit $$status

include tools/bench_sim.mk

SLOTS4_DIR := $(BUILD)/slots4
SLOTS4_RUNS := regs resets clockstop
TB_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: slots4

# Synthesis and the bench at four tone slots, the smallest slot count
# allowed. Sign-off's bench can't override a parameter, so this run is the
# project's own.
slots4: $(B)/$(SRAM_VIEW)_tt.lib
	@mkdir -p $(SLOTS4_DIR)
	@echo "slots4: synthesis at TONE_SLOTS = 4"
	@TONE_SLOTS=4 $(SYNTH) $(SLOTS4_DIR) constraints/func.sdc $(B)/$(SRAM_VIEW)_tt.lib $(RTL) \
	    > $(SLOTS4_DIR)/synth.log 2>&1 || { tail -20 $(SLOTS4_DIR)/synth.log; echo "slots4: synthesis FAILED"; exit 1; }
	@grep -i "cells" $(SLOTS4_DIR)/synth_results.txt | head -2
	@sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
	    $(SRAM_VIEWS)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v > $(SLOTS4_DIR)/sram_model.v
	@printf '%s\n' $(RTL) $(SLOTS4_DIR)/sram_model.v tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv $(TB_FILES) > $(SLOTS4_DIR)/files.f
	@status=0; for run in $(SLOTS4_RUNS); do \
	    echo "slots4: bench run $$run"; \
	    $(call SIM_BENCH,$(SLOTS4_DIR)/files.f,-DHAMPI_TB_TONE_SLOTS=4 +test=$$run +case=slots4 +period_ns=12.207) \
	        > $(SLOTS4_DIR)/$$run.log 2>&1 || status=1; \
	    tail -1 $(SLOTS4_DIR)/$$run.log; \
	    grep -q '^BENCH PASS' $(SLOTS4_DIR)/$$run.log || status=1; \
	done; exit $$status
