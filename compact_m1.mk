# First metal stepping hampi_pna_compact_m1 of the compact derivative

COMPACT_M1 := hampi_pna_compact_m1
COMPACT_M1_PATCHES := $(sort $(wildcard compact_m1/*.patch))

# The stepping's layout is made from the compact derivative's routed
# database by a change of metal alone, with that layout's settings. The
# synthesized netlist is the golden model of that change.
ifeq ($(REVISION),$(COMPACT_M1))
PRODUCTION := $(BUILD)/hampi_pna_compact
FLOW_SETTINGS := compact/settings.tcl
export FLOW_SETTINGS
RTL := $(patsubst rtl/%,$(B)/rtl/%,$(BASE_RTL))
SYNTH_SDC := constraints/func.sdc
FUNC_SDC := eco/func.sdc
SHIFT_SDC := eco/shift.sdc
SDC += eco/func.sdc eco/shift.sdc

# Copy the RTL and apply the stepping's changes to the copy, so that the
# released RTL stays as it is
$(RTL) &: $(BASE_RTL) $(COMPACT_M1_PATCHES)
	@rm -rf $(B)/rtl
	@mkdir -p $(B)/rtl
	@cp $(BASE_RTL) $(B)/rtl/
	@for patch_file in $(COMPACT_M1_PATCHES); do \
	    echo "rtl: applying $$patch_file"; \
	    patch --quiet --no-backup-if-mismatch -d $(B)/rtl -p1 < $$patch_file || exit 1; \
	done

# The patch netlist, from the routed netlist of the production layout.
# ECO_FORM names the form of the quarter test; rewire is the one taken.
ECO_FORM ?= rewire

$(B)/eco_patch.tcl: $(PRODUCTION)/final.odb compact_m1/eco_nets.py
	@mkdir -p $(@D)
	@echo "eco_nets: running, log in $(B)/eco_nets.log"
	@$(PYTHON) compact_m1/eco_nets.py $(PRODUCTION)/final.v $(SLOW_CELL_LIB) $@ --layout $(PRODUCTION)/final.def --form $(ECO_FORM) > $(B)/eco_nets.log 2>&1 \
	    || { tail -5 $(B)/eco_nets.log; echo "eco_nets: FAILED"; rm -f $@; exit 1; }
	@tail -1 $(B)/eco_nets.log

# The change on the routed production layout, which stays as it is
$(B)/final.inputs: $(PRODUCTION)/final.odb $(B)/eco_patch.tcl compact_m1/eco.tcl $(LATE_COMMON) FORCE
	$(call record_inputs,$(PNR_VERSION))

# The change is routed in a scratch session whose held nets lose their
# wires, so the layout checks run in the final session, on the spliced DEF
$(B)/final.odb: $(B)/final.inputs compact_m1/eco_splice.py compact_m1/eco_final.tcl
	$(call run_stage,eco,FLOW_BUILD=$(PRODUCTION) ECO_BUILD=$(B) ECO_CHAINS_IN=$(PRODUCTION)/scan_chains.txt \
	    $(PNR_REPORT) compact_m1/eco.tcl)
	@grep -E '^eco: (island|no cell|[0-9]+ spare|[0-9]+ nets near)' $(B)/eco.log
	@$(PYTHON) compact_m1/eco_splice.py $(PRODUCTION)/final.def $(B)/eco_routed.def $(B)/eco_nets.txt $(B)/final.def
	$(call run_stage,eco_final,FLOW_BUILD=$(PRODUCTION) ECO_BUILD=$(B) $(PNR_ROUTE) compact_m1/eco_final.tcl)
	@head -3 $(B)/final_timing.rpt

# Mask layers that the change cuts again, from the two GDS files
gds-layers: $(B)/gds_layers.rpt

$(B)/gds_layers.rpt: $(PRODUCTION)/final.gds $(B)/final.gds scripts/gds_layer_diff.py
	@$(PYTHON) scripts/gds_layer_diff.py $(PRODUCTION)/final.gds $(B)/final.gds $@ > $(B)/gds_layers.log 2>&1 \
	    || { tail -20 $(B)/gds_layers.log; exit 1; }
	@grep -E '^(masks|layers below|library|via)' $@

# Picture of the spare islands on the final layout. Give the title of
# another run on the command line when the layout is built again.
SPARES_PICTURE_TITLE ?= $(COMPACT_M1) spare cells, final layout of trial E4 (run S11)

.PHONY: spares-picture
spares-picture: doc/$(COMPACT_M1)_spares.png

doc/$(COMPACT_M1)_spares.png: $(B)/final.def $(B)/sram_512x32.lef scripts/spare_picture.py
	@$(PYTHON) scripts/spare_picture.py $(B)/final.def $(B)/sram_512x32.lef $@ --title "$(SPARES_PICTURE_TITLE)"
endif

# Any target of the flow, for the stepping
compact-m1-%:
	$(MAKE) REVISION=$(COMPACT_M1) $*
