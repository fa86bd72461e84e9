# Four-slot derivative checks

S4_CHECK_DIR ?= $(BUILD)/$(S4)/checks
S4_SRAM_MODEL := $(S4_CHECK_DIR)/sram_256x32_model.v
S4_TB_DEFINES := $(shell python3 -c "import json; print(' '.join(f'-D{name}={value}' for name, value in json.load(open('s4/design.json'))['bench']['defines'].items()))")

# Simulation copy of the 1 kbyte SRAM model, quiet on every access
$(S4_SRAM_MODEL): $(SRAM_VIEWS)/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# The SRAM port clock gates and the address assertions of the 256-word
# wrapper: a clean run, then the power recovery revision's three broken
# gates and a port 1 address with bit 8 set, each of which the assertions
# must stop
S4_GATE_FILES := tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv $(S4_SRAM_MODEL) \
    $(BUILD)/$(S4)/rtl/clock_gate.sv $(BUILD)/$(S4)/rtl/sram_256x32.sv checks/sram_gate_tb.sv
S4_GATE_ARGS := $(S4_GATE_FILES) -DSRAM_GATE_WRAPPER=sram_256x32

ifeq ($(REVISION),$(S4))
.PHONY: sram-gate-check
sram-gate-check: $(S4_GATE_FILES)
	$(call check_sim,sram_gate_tb,$(S4_CHECK_DIR)/sram_gate,$(S4_GATE_ARGS) +fault=0)
	$(call check_sim_fails,sram_gate_tb,$(S4_CHECK_DIR)/sram_gate_closed,$(S4_GATE_ARGS) +fault=1,selected in a cycle whose clock edge was stopped)
	$(call check_sim_fails,sram_gate_tb,$(S4_CHECK_DIR)/sram_gate_open,$(S4_GATE_ARGS) +fault=2,clocked in a cycle that neither selects it nor follows a select)
	$(call check_sim_fails,sram_gate_tb,$(S4_CHECK_DIR)/sram_gate_left_open,$(S4_GATE_ARGS) +fault=3,row left open: the edge after its select was stopped)
	$(call check_sim_fails,sram_gate_tb,$(S4_CHECK_DIR)/sram_gate_address,$(S4_GATE_ARGS) +fault=4,port 1 address 261 is beyond the macro)
endif

# The zoom port select assertions of the derivative's top: the bench's
# resets run on the four-slot short case passes, and fails once a zoom
# bank's port 0 is selected in the filling half without the mixer's write
S4_ZOOM_DIR := $(S4_CHECK_DIR)/zoom_select
S4_ZOOM_RUN := $(S4_TB_DEFINES) +test=resets +case=s4_short +period_ns=12.207

ifeq ($(REVISION),$(S4))
.PHONY: zoom-select-check
zoom-select-check: $(RTL) $(S4_SRAM_MODEL)
	@mkdir -p $(S4_ZOOM_DIR)/fault
	@printf '%s\n' $(RTL) $(S4_SRAM_MODEL) tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv $(TB_FILES) > $(S4_ZOOM_DIR)/files.f
	@echo "zoom_select: bench run resets, log in $(S4_ZOOM_DIR)/clean.log"
	@$(call SIM_BENCH,$(S4_ZOOM_DIR)/files.f,$(S4_ZOOM_RUN)) > $(S4_ZOOM_DIR)/clean.log 2>&1 \
	    && grep -q '^BENCH PASS' $(S4_ZOOM_DIR)/clean.log || { tail -5 $(S4_ZOOM_DIR)/clean.log; echo "zoom_select: FAIL"; exit 1; }
	@sed "$(ZOOM_FAULT)" $(B)/rtl/hampi_pna.sv > $(S4_ZOOM_DIR)/fault/hampi_pna.sv
	@! cmp -s $(B)/rtl/hampi_pna.sv $(S4_ZOOM_DIR)/fault/hampi_pna.sv || { echo "zoom_select: FAIL, the fault was not planted"; exit 1; }
	@sed 's#^$(B)/rtl/hampi_pna.sv$$#$(S4_ZOOM_DIR)/fault/hampi_pna.sv#' $(S4_ZOOM_DIR)/files.f > $(S4_ZOOM_DIR)/fault.f
	@echo "zoom_select: bench run resets on a planted fault, log in $(S4_ZOOM_DIR)/fault.log"
	@! $(call SIM_BENCH,$(S4_ZOOM_DIR)/fault.f,$(S4_ZOOM_RUN)) > $(S4_ZOOM_DIR)/fault.log 2>&1 \
	    || { echo "zoom_select: FAIL, the fault went unseen"; exit 1; }
	@grep -q 'zoom bank 0 port 0 selected without an access' $(S4_ZOOM_DIR)/fault.log \
	    || { tail -5 $(S4_ZOOM_DIR)/fault.log; echo "zoom_select: FAIL, the run failed for another reason"; exit 1; }
	@echo "zoom_select: PASS, clean run passed, fault seen: $$(grep -c 'selected without an access' $(S4_ZOOM_DIR)/fault.log) selects without an access"
endif
