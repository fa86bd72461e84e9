# Project checks: equivalence, scan shift, four-state and power-up simulations

CHECK_DIR := $(B)/checks
CELL_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SLOW_CELL_LIB := $(CELL_VIEWS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_MODEL = $(SRAM_VIEWS)/verilog/$(SRAM_MACRO).v

include tools/check_tools.mk

.PHONY: equiv equiv-layout equiv-eco scan-sim four-state power-up checks abstract-outline abstract-outline-test

checks: equiv scan-sim four-state power-up

# Netlist and chain polarity written from the placed database
$(CHECK_DIR)/place.v $(CHECK_DIR)/scan_polarity.txt &: $(B)/place.odb checks/write_netlist.tcl
	@mkdir -p $(CHECK_DIR)
	@echo "netlist: writing $(CHECK_DIR)/place.v"
	@CHECK_DIR=$(CHECK_DIR) $(CHECK_PNR) checks/write_netlist.tcl > $(CHECK_DIR)/write_netlist.log 2>&1 || \
	    { tail -20 $(CHECK_DIR)/write_netlist.log; echo "netlist: FAILED"; exit 1; }
	@grep '^trace:' $(CHECK_DIR)/write_netlist.log

# Chain polarity of the final layout, for the scan shift of its netlist,
# since repair after placement may add or take out an inverter
$(CHECK_DIR)/final.v $(CHECK_DIR)/final_scan_polarity.txt &: $(B)/final.odb checks/write_netlist.tcl
	@mkdir -p $(CHECK_DIR)
	@CHECK_DIR=$(CHECK_DIR) CHECK_STAGE=final $(CHECK_PNR) checks/write_netlist.tcl > $(CHECK_DIR)/write_final_netlist.log 2>&1 || \
	    { tail -20 $(CHECK_DIR)/write_final_netlist.log; echo "netlist: FAILED"; exit 1; }
	@grep '^trace:' $(CHECK_DIR)/write_final_netlist.log

# Simulation copy of the SRAM model, quiet on every access
$(CHECK_DIR)/sram_model.v: $(SRAM_MODEL)
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# Synthesis again with its inner stages, which guide the equivalence
# proof. The hints are used only if the netlist matches the flow's own.
$(CHECK_DIR)/stages/synth.v: $(B)/synth.v tools/check_stages.tcl
	@mkdir -p $(@D)
	@echo "stages: synthesizing again into $(@D)"
	@$(call CHECK_STAGES,$(@D)) $(SYNTH_SDC) $(B)/$(SRAM_VIEW)_tt.lib $(RTL) > $(@D)/synth.log 2>&1 || \
	    { tail -20 $(@D)/synth.log; echo "stages: FAILED"; exit 1; }
	@cmp -s $@ $(B)/synth.v || { echo "stages: FAIL, the netlist differs from $(B)/synth.v"; rm -f $@; exit 1; }

# The metal stepping has no layout of its own, so its proof takes the
# synthesized netlist. The proof's copy step edits a port list written one
# port a line, as the layout writes it, so the copy here gets its header in
# that form and must match the synthesized netlist byte for byte below it.
ifeq ($(REVISION),$(COMPACT_M1))
EQUIV_NETLIST ?= $(CHECK_DIR)/synth_ports.v

$(CHECK_DIR)/synth_ports.v: $(B)/synth.v
	@mkdir -p $(@D)
	@awk '/^module hampi_pna\(/ { header = 1; sub(/^module hampi_pna\(/, "") } \
	    header && !/^[ \t]*[A-Za-z_][A-Za-z_0-9]*([ \t]*,[ \t]*[A-Za-z_][A-Za-z_0-9]*)*[ \t]*(,|\);)[ \t]*$$/ { exit 1 } \
	    header { ports = ports $$0 } \
	    header && /\);/ { header = 0; sub(/\);.*/, "", ports); gsub(/[ \t]/, "", ports); \
	        count = split(ports, port, ","); printf "module hampi_pna (%s", port[1]; \
	        for (i = 2; i <= count; i++) printf ",\n    %s", port[i]; print ");"; next } \
	    !header { print } \
	    END { if (header) exit 1 }' $< > $@ || { echo "netlist: FAIL, the header of $< is not a plain port list"; rm -f $@; exit 1; }
	@cmp -s <(sed '1,/);/d' $<) <(sed '1,/);/d' $@) || { echo "netlist: FAIL, $@ differs from $< below the header"; rm -f $@; exit 1; }
	@echo "netlist: $@ written with one port a line"
endif

# Equivalence of the placed netlist with the RTL
EQUIV_NETLIST ?= $(CHECK_DIR)/place.v
EQUIV_OUT ?= $(CHECK_DIR)/equiv

equiv: $(EQUIV_NETLIST) $(CHECK_DIR)/stages/synth.v $(B)/$(SRAM_VIEW)_tt.lib $(RTL)
	EQUIV_THREADS=$(CHECK_THREADS) $(CHECK_EQUIV) $(EQUIV_NETLIST) $(CHECK_DIR)/stages/stages $(EQUIV_OUT) \
	    $(SLOW_CELL_LIB) $(B)/$(SRAM_VIEW)_tt.lib $(RTL)

# Equivalence of the final netlist with the placed one, register by
# register, with every input free. With equiv on the placed netlist it
# proves the final netlist equal to the RTL in two steps, for a layout
# whose clock tree splits the clock gates.
equiv-layout: $(B)/final.odb $(CHECK_DIR)/place.v $(B)/$(SRAM_VIEW)_tt.lib
	EQUIV_THREADS=$(CHECK_THREADS) $(CHECK_EQUIV_NETLISTS) $(CHECK_DIR)/place.v $(B)/final.v $(CHECK_DIR)/equiv_layout \
	    $(SLOW_CELL_LIB) $(B)/$(SRAM_VIEW)_tt.lib

# Equivalence of the late change's netlist with the base's, register by
# register, with every input free
equiv-eco: $(B)/final.odb $(E)/final.odb $(B)/$(SRAM_VIEW)_tt.lib
	EQUIV_THREADS=$(CHECK_THREADS) $(CHECK_EQUIV_NETLISTS) $(B)/final.v $(E)/final.v $(E)/checks/equiv_netlists \
	    $(SLOW_CELL_LIB) $(B)/$(SRAM_VIEW)_tt.lib

# Scan shift through every chain of the final netlist. The flops switch
# 1 ns after the clock edge, so flops behind a clock gate, whose edge comes
# later in the same time step, still see the old value.
SCAN_NETLIST ?= $(CHECK_DIR)/place.v
SCAN_CHAINS ?= $(B)/scan_chains.txt
SCAN_POLARITY ?= $(CHECK_DIR)/scan_polarity.txt
SCAN_OUT ?= $(CHECK_DIR)/scan_sim

ifneq ($(REVISION),$(COMPACT_M1))
$(B)/scan_chains.txt: $(B)/place.odb
else
$(B)/scan_chains.txt: $(B)/final.odb
endif

# The chain table lies beside each run, since runs of one layout may take
# the polarity of its placement or of its final netlist
$(SCAN_OUT)/table/scan_chains.svh: $(SCAN_CHAINS) $(SCAN_POLARITY) checks/scan_chain_table.py FORCE
	@mkdir -p $(@D)
	python3 checks/scan_chain_table.py $(SCAN_CHAINS) $(SCAN_POLARITY) $@

scan-sim: $(SCAN_NETLIST) $(SCAN_OUT)/table/scan_chains.svh $(CHECK_DIR)/sram_model.v checks/scan_shift_tb.sv
	$(call check_sim,scan_shift_tb,$(SCAN_OUT),-DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify \
	    +incdir+$(abspath $(SCAN_OUT)/table) $(CELL_MODELS) $(CHECK_DIR)/sram_model.v $(SCAN_NETLIST) checks/scan_shift_tb.sv)

# Four-state runs of the RTL from unknown flops and memories, first on a
# bus with other slaves, then with the slave alone on the bus
FOUR_STATE_RTL ?= $(RTL)
FOUR_STATE_FILES = tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv $(CHECK_DIR)/sram_model.v $(FOUR_STATE_RTL) checks/four_state_tb.sv

four-state: $(FOUR_STATE_RTL) $(CHECK_DIR)/sram_model.v checks/four_state_tb.sv
	$(call check_sim,four_state_tb,$(CHECK_DIR)/four_state,$(FOUR_STATE_FILES) +period_ns=$(SAMP_PERIOD_NS))
	$(call check_sim,four_state_tb,$(CHECK_DIR)/four_state_one_slave,$(FOUR_STATE_FILES) +period_ns=$(SAMP_PERIOD_NS) +one_slave)

# Power-up from random start states: the four-state testbench's idle run
# with the slave alone on the bus, the design in two states and its start
# state drawn from each seed. Every seed must give the first seed's trace
# of the control outputs and hrdata.
POWER_UP_SEEDS ?= $(shell seq 1 16)
POWER_UP_DIR := $(CHECK_DIR)/power_up

power-up: $(FOUR_STATE_RTL) $(CHECK_DIR)/sram_model.v checks/four_state_tb.sv checks/compare_traces.py
	@mkdir -p $(POWER_UP_DIR)
	@echo "power_up: $(words $(POWER_UP_SEEDS)) random start states, logs in $(POWER_UP_DIR)"
	@for seed in $(POWER_UP_SEEDS); do \
	    run=$(POWER_UP_DIR)/seed$$seed; \
	    rm -rf $$run; mkdir -p $$run; \
	    ( cd $$run && $(call CHECK_SIM_RANDOM_START,$$seed,hampi_pna,four_state_tb) \
	        $(abspath $(FOUR_STATE_FILES)) +period_ns=$(SAMP_PERIOD_NS) +one_slave +trace=trace.txt > sim.log 2>&1 ) \
	        && grep -q '^four_state_tb: trace of [1-9][0-9]* samples' $$run/sim.log \
	        || { tail -5 $$run/sim.log; echo "power_up: FAIL, the run of seed $$seed did not finish"; exit 1; }; \
	    echo "power_up: seed $$seed: $$(grep '^four_state_tb: at power-up' $$run/sim.log | cut -d' ' -f4-)"; \
	done
	@$(PYTHON) checks/compare_traces.py $(foreach seed,$(POWER_UP_SEEDS),$(POWER_UP_DIR)/seed$(seed)/trace.txt)

# The built abstract's obstructions against the layout's die outline, layer
# by layer, and its pins clear of them. ABSTRACT_LAYOUT and ABSTRACT_VIEW
# name another build's abstract, such as the second stepping's.
ABSTRACT_LAYOUT ?= $(B)
ABSTRACT_VIEW ?= $(REVISION)

abstract-outline: $(ABSTRACT_LAYOUT)/views/$(ABSTRACT_VIEW).lef scripts/abstract_outline.py
	@$(PYTHON) scripts/abstract_outline.py $< $(ABSTRACT_LAYOUT)/final.def | tee $(ABSTRACT_LAYOUT)/abstract_outline.rpt

# Good abstracts that the outline check must pass, and planted faults and
# unreadable inputs that it must fail on
abstract-outline-test: scripts/abstract_outline.py scripts/test_abstract_outline.py
	@$(PYTHON) scripts/test_abstract_outline.py
