# Continuous integration and the full sign-off

CI_CHECKS ?= lock,design,bench,mutants
CI_CORES ?= 8
CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
HOLD_LIMIT_PCT ?= 8

.PHONY: ci ci-bench hold-share signoff

# Run the bench checks, the flow through placement with its own checks,
# and the equivalence of the placed netlist with the RTL
ci: ci-bench ci-flow equiv

ci-bench:
	$(SIGNOFF) run signoff/hampi_pna.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(BUILD)/signoff-ci

# Share of cell area taken by hold buffers on the routed design
hold-share: $(B)/final.gds
	@HOLD_DEF=$(B)/final.def HOLD_LEFS="$(TECH_LEF) $(CELL_LEF) $(B)/sram_512x32.lef" \
	    HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) $(OPENROAD) -exit -no_init checks/hold_share.tcl \
	    > $(B)/hold_share.log 2>&1 || { tail -5 $(B)/hold_share.log; exit 1; }
	@grep '^hold_share:' $(B)/hold_share.log

# Build every stage to GDS and the views, run the project's own checks,
# then the whole sign-off run. Each step runs even if one before it fails,
# and the target fails if any did.
signoff:
	@status=0; \
	$(MAKE) final views || status=1; \
	$(MAKE) check-floorplan equiv four-state scan-sim hold-share eco-margin || status=1; \
	$(SIGNOFF) run signoff/hampi_pna.toml -j $(CI_CORES) --out $(BUILD)/signoff/hampi_pna || status=1; \
	exit $$status
