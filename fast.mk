# Speed grade hampi_pna_fast at 98.304 MHz

FAST := hampi_pna_fast
FAST_PATCHES := $(sort $(wildcard fast/*.patch))

ifeq ($(REVISION),$(FAST))
RTL := $(patsubst rtl/%,$(B)/rtl/%,$(BASE_RTL))
FUNC_SDC := constraints/fast_func.sdc
SHIFT_SDC := constraints/fast_shift.sdc
SAMP_PERIOD_NS := 10.172
FLOW_SETTINGS := fast/settings.tcl
export FLOW_SETTINGS

# Copy the RTL and apply the grade's changes to the copy, so that the
# base's own RTL stays as released
$(RTL) &: $(BASE_RTL) $(FAST_PATCHES)
	@rm -rf $(B)/rtl
	@mkdir -p $(B)/rtl
	@cp $(BASE_RTL) $(B)/rtl/
	@for patch_file in $(FAST_PATCHES); do \
	    echo "rtl: applying $$patch_file"; \
	    patch --quiet --no-backup-if-mismatch -d $(B)/rtl -p1 < $$patch_file || exit 1; \
	done
endif

# Any target of the flow, for the speed grade
fast-%:
	$(MAKE) REVISION=$(FAST) $*
