# Tool commands of the project checks

CHECK_PNR := laypnr --no-guess --allow STA-9790 -exit
CHECK_EQUIV := tools/check_equiv.sh
CHECK_EQUIV_NETLISTS := tools/check_equiv_netlists.sh
CHECK_STAGES = gatesyn tools/check_stages.tcl $(1) $(CHECK_THREADS)
CHECK_THREADS ?= 4
CHECK_SIM_SEED ?= 1

# The speed grade's and the compact derivative's layouts split clock gates
# into copies with the inputs of the original, which the netlist proof
# pairs with the gate
ifneq ($(filter hampi_pna_fast hampi_pna_compact,$(REVISION)),)
export EQUIV_CLONED_GATES := allow
endif

# The project's clock gate model comes first, because the kit's own races
# in Verilator. The kit's files are libraries, so only the cells that the
# netlist uses are taken from them.
CELL_MODELS := tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv \
    -v $(CELL_VIEWS)/verilog/primitives.v -v $(CELL_VIEWS)/verilog/sky130_fd_sc_hd.v

# Run one testbench in the simulator. It passes only on exit 0 and its own
# PASS line.
define check_sim
	@mkdir -p $(2)
	@echo "$(1): simulating, log in $(2)/sim.log"
	@cd $(2) && poppy sim --top $(1) --seed $(CHECK_SIM_SEED) --threads $(CHECK_THREADS) \
	    $(foreach word,$(3),$(if $(filter /% -% +%,$(word)),$(word),$(CURDIR)/$(word))) 2>&1 | tee sim.log
	@grep -q '^$(1): PASS' $(2)/sim.log || { echo "$(1): FAIL"; exit 1; }
endef

# Simulator command for testbench $(3) with the instances of module $(2)
# in two states, started from random values drawn from seed $(1). Their
# own assertions are dropped, since they would judge the random state on
# the first edges, before the reset synchronizers assert the internal
# resets.
CHECK_SIM_RANDOM_START = poppy sim --top $(3) --seed $(CHECK_SIM_SEED) --threads $(CHECK_THREADS) \
    --two-state=random:$(1) --two-state-module $(2) --two-state-no-assert

# Run one testbench on a planted fault. It passes only where the
# simulator stops with an error and the log holds the expected message.
define check_sim_fails
	@mkdir -p $(2)
	@echo "$(1): simulating a planted fault, log in $(2)/sim.log"
	@cd $(2) && { poppy sim --top $(1) --seed $(CHECK_SIM_SEED) --threads $(CHECK_THREADS) \
	    $(foreach word,$(3),$(if $(filter /% -% +%,$(word)),$(word),$(CURDIR)/$(word))) > sim.log 2>&1; \
	    echo $$? > status; }
	@[ "$$(cat $(2)/status)" != 0 ] && grep -q '$(4)' $(2)/sim.log \
	    || { echo "$(1): FAIL, the fault in $(2) went unseen"; exit 1; }
	@echo "$(1): fault seen: $(4)"
endef
