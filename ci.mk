# Continuous integration

CI_CHECKS ?= lock,design,bench,mutants
CI_CORES ?= 8

.PHONY: ci ci-bench

# Run the bench checks, the flow through placement with its own checks,
# and the equivalence of the placed netlist with the RTL
ci: ci-bench ci-flow equiv

ci-bench:
	$(SIGNOFF) run signoff/hampi_pna.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(BUILD)/signoff-ci
