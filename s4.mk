# Four-slot derivative hampi_pna_s4: the power recovery revision's RTL at
# four tone slots on 256-word SRAMs, on an L of its own, with the second
# stepping's hold and transition limits and spare islands

S4 := hampi_pna_s4
S4_PATCHES := $(sort $(wildcard s4/*.patch))

ifeq ($(REVISION),$(S4))
RTL := $(patsubst rtl/%,$(B)/rtl/%,$(subst rtl/sram_512x32.sv,rtl/sram_256x32.sv,$(BASE_RTL)))
SRAM_MACRO := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEW := sram_256x32
SYNTH_SDC := constraints/func.sdc
FUNC_SDC := eco/func.sdc
SHIFT_SDC := eco/shift.sdc
SDC += eco/func.sdc eco/shift.sdc
FLOW_SETTINGS := s4/settings.tcl
export FLOW_SETTINGS
FLOORPLAN_TCL := flow/floorplan.tcl s4/pins.tcl flow/pin_rows.tcl

# Copy the RTL and apply the power recovery revision's changes, then the
# derivative's, to the copy
$(RTL) &: $(BASE_RTL) $(LP_PATCHES) $(S4_PATCHES)
	@rm -rf $(B)/rtl
	@mkdir -p $(B)/rtl
	@cp $(BASE_RTL) $(B)/rtl/
	@for patch_file in $(LP_PATCHES) $(S4_PATCHES); do \
	    echo "rtl: applying $$patch_file"; \
	    patch --quiet --no-backup-if-mismatch -d $(B)/rtl -p1 < $$patch_file || exit 1; \
	done
	@rm $(B)/rtl/sram_512x32.sv
endif

# Bad copies of the placed DEF, a narrower notch, a core north edge and a
# notch edge below their VGND straps, each of which the floorplan check
# must fail on its own rule
.PHONY: check-outline-faults
ifeq ($(REVISION),$(S4))
check-outline-faults: $(B)/place.odb scripts/check_outline_faults.py
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/check_outline_faults.py
endif

# Any target of the flow, for the derivative
s4-%:
	$(MAKE) REVISION=$(S4) $*

include s4_checks.mk
