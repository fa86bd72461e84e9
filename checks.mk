# Project checks: equivalence, scan shift and four-state simulations

CHECK_DIR := $(B)/checks
CELL_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SLOW_CELL_LIB := $(CELL_VIEWS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_MODEL = $(SRAM_VIEWS)/verilog/$(SRAM_MACRO).v

include tools/check_tools.mk

.PHONY: equiv equiv-layout equiv-eco scan-sim four-state checks abstract-outline abstract-outline-test

checks: equiv scan-sim four-state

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

# Four-state run of the RTL from unknown flops and memories
FOUR_STATE_RTL ?= $(RTL)

four-state: $(FOUR_STATE_RTL) $(CHECK_DIR)/sram_model.v checks/four_state_tb.sv
	$(call check_sim,four_state_tb,$(CHECK_DIR)/four_state,tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv \
	    $(CHECK_DIR)/sram_model.v $(FOUR_STATE_RTL) checks/four_state_tb.sv +period_ns=$(SAMP_PERIOD_NS))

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
