# Power recovery revision hampi_pna_lp: the base's function and outline,
# with each SRAM clock pin behind a clock gate of its own, the second
# stepping's hold and transition limits, and spare islands

LP := hampi_pna_lp
LP_PATCHES := $(sort $(wildcard lp/*.patch))

ifeq ($(REVISION),$(LP))
RTL := $(patsubst rtl/%,$(B)/rtl/%,$(BASE_RTL))
SYNTH_SDC := constraints/func.sdc
FUNC_SDC := eco/func.sdc
SHIFT_SDC := eco/shift.sdc
SDC += eco/func.sdc eco/shift.sdc
FLOW_SETTINGS := lp/settings.tcl
export FLOW_SETTINGS

# Copy the RTL and apply the revision's changes to the copy, so that the
# released RTL stays as it is
$(RTL) &: $(BASE_RTL) $(LP_PATCHES)
	@rm -rf $(B)/rtl
	@mkdir -p $(B)/rtl
	@cp $(BASE_RTL) $(B)/rtl/
	@for patch_file in $(LP_PATCHES); do \
	    echo "rtl: applying $$patch_file"; \
	    patch --quiet --no-backup-if-mismatch -d $(B)/rtl -p1 < $$patch_file || exit 1; \
	done
endif

# Any target of the flow, for the revision
lp-%:
	$(MAKE) REVISION=$(LP) $*

# The SRAM port clock gates and their assertions, on the revision's own
# wrapper: a clean run, then a gate held closed, a gate held open and a
# gate that drops the edge after a select, each of which the assertions
# must stop
GATE_CHECK_DIR := $(BUILD)/$(LP)/checks
GATE_CHECK_FILES := tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv $(GATE_CHECK_DIR)/sram_model.v \
    $(BUILD)/$(LP)/rtl/clock_gate.sv $(BUILD)/$(LP)/rtl/sram_512x32.sv checks/sram_gate_tb.sv

ifeq ($(REVISION),$(LP))
sram-gate-check: $(GATE_CHECK_FILES)
	$(call check_sim,sram_gate_tb,$(GATE_CHECK_DIR)/sram_gate,$(GATE_CHECK_FILES) +fault=0)
	$(call check_sim_fails,sram_gate_tb,$(GATE_CHECK_DIR)/sram_gate_closed,$(GATE_CHECK_FILES) +fault=1,selected in a cycle whose clock edge was stopped)
	$(call check_sim_fails,sram_gate_tb,$(GATE_CHECK_DIR)/sram_gate_open,$(GATE_CHECK_FILES) +fault=2,clocked in a cycle that neither selects it nor follows a select)
	$(call check_sim_fails,sram_gate_tb,$(GATE_CHECK_DIR)/sram_gate_left_open,$(GATE_CHECK_FILES) +fault=3,row left open: the edge after its select was stopped)
endif

# The zoom port select assertions of the revision's top: the bench's
# resets run passes, and fails once a zoom bank's port 0 is selected in
# the filling half without the mixer's write, a select that the bench's
# own checks can't see
ZOOM_CHECK_DIR := $(BUILD)/$(LP)/checks/zoom_select
ZOOM_FAULT := s/zw_en & (zw_half == bank_index\[1\]) & (zw_bank == bank_index\[0\])/1'b1 \& (zw_bank == bank_index[0])/

ifeq ($(REVISION),$(LP))
.PHONY: zoom-select-check
zoom-select-check: $(RTL) $(GATE_CHECK_DIR)/sram_model.v
	@mkdir -p $(ZOOM_CHECK_DIR)/fault
	@printf '%s\n' $(RTL) $(GATE_CHECK_DIR)/sram_model.v tb/cells/sky130_fd_sc_hd__sdlclkp_1.sv $(TB_FILES) > $(ZOOM_CHECK_DIR)/files.f
	@echo "zoom_select: bench run resets, log in $(ZOOM_CHECK_DIR)/clean.log"
	@$(call SIM_BENCH,$(ZOOM_CHECK_DIR)/files.f,+test=resets +period_ns=12.207) > $(ZOOM_CHECK_DIR)/clean.log 2>&1 \
	    && grep -q '^BENCH PASS' $(ZOOM_CHECK_DIR)/clean.log || { tail -5 $(ZOOM_CHECK_DIR)/clean.log; echo "zoom_select: FAIL"; exit 1; }
	@sed "$(ZOOM_FAULT)" $(B)/rtl/hampi_pna.sv > $(ZOOM_CHECK_DIR)/fault/hampi_pna.sv
	@! cmp -s $(B)/rtl/hampi_pna.sv $(ZOOM_CHECK_DIR)/fault/hampi_pna.sv || { echo "zoom_select: FAIL, the fault was not planted"; exit 1; }
	@sed 's#^$(B)/rtl/hampi_pna.sv$$#$(ZOOM_CHECK_DIR)/fault/hampi_pna.sv#' $(ZOOM_CHECK_DIR)/files.f > $(ZOOM_CHECK_DIR)/fault.f
	@echo "zoom_select: bench run resets on a planted fault, log in $(ZOOM_CHECK_DIR)/fault.log"
	@! $(call SIM_BENCH,$(ZOOM_CHECK_DIR)/fault.f,+test=resets +period_ns=12.207) > $(ZOOM_CHECK_DIR)/fault.log 2>&1 \
	    || { echo "zoom_select: FAIL, the fault went unseen"; exit 1; }
	@grep -q 'zoom bank 0 port 0 selected without an access' $(ZOOM_CHECK_DIR)/fault.log \
	    || { tail -5 $(ZOOM_CHECK_DIR)/fault.log; echo "zoom_select: FAIL, the run failed for another reason"; exit 1; }
	@echo "zoom_select: PASS, clean run passed, fault seen: $$(grep -c 'selected without an access' $(ZOOM_CHECK_DIR)/fault.log) selects without an access"
endif

# Power by group, unit, clock gate and SRAM port, from a sign-off run's
# per-instance power and the workload activity it was computed with
POWER_RUN ?= $(BUILD)/signoff/$(REVISION)

.PHONY: power-groups power-groups-test
power-groups: scripts/power_groups.py power-groups-test
	@mkdir -p $(B)/power_groups
	python3 scripts/power_groups.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl $(B)/power_groups \
	    --netlist $(B)/final.v --limits signoff/$(REVISION).limits.toml --report $(POWER_RUN)/report.json \
	    --stream-valid s_axis_tvalid --beat-cycles 16 > $(B)/power_groups/run.log 2>&1 \
	    || { tail -5 $(B)/power_groups/run.log; exit 1; }
	@grep -E '^(group|power_groups:)' $(B)/power_groups/run.log

power-groups-test: scripts/test_power_groups.py scripts/power_groups.py
	python3 scripts/test_power_groups.py

# The revision's abstract against the base's committed one: the same
# SIZE, pins, pin order and pin shapes, so that the chip takes either part
ifeq ($(REVISION),$(LP))
abstract-compare: $(B)/views/$(LP).lef views/hampi_pna.lef scripts/abstract_compare.py
	python3 scripts/abstract_compare.py views/hampi_pna.lef $(B)/views/$(LP).lef | tee $(B)/abstract_compare.rpt
endif

# The six revisions of release 1.4 against that release: the netlists and
# DEFs of a new build against their digests, and the committed views and
# rows of the sign-off record against the release commit. Release 1.6
# changes the RTL of every revision, so the check holds only up to release
# 1.5 (commit 6034c16), and make signoff no longer runs it.
RELEASED_COMMIT := 213ba4d
RELEASED := hampi_pna hampi_pna_eco hampi_pna_fast hampi_pna_compact hampi_pna_compact_m1 hampi_pna_lp
RELEASED_VIEWS := $(foreach name,$(RELEASED),views/$(name).lef $(foreach corner,$(CORNERS),views/$(name)_$(corner).lib))
RELEASED_ROWS := ^($(subst $(space),|,$(strip $(RELEASED)))),
space := $(subst ,, )

.PHONY: released-unchanged
released-unchanged: runs/released-digests.txt
	@grep -v '^#' runs/released-digests.txt | sed 's#  build/#  $(BUILD)/#' | sha256sum --strict -c - \
	    || { echo "released: FAIL, a released netlist or DEF changed"; exit 1; }
	@git rev-parse --verify -q $(RELEASED_COMMIT)^{commit} > /dev/null \
	    || { echo "released: FAIL, commit $(RELEASED_COMMIT) is not in this clone"; exit 1; }
	@git diff --quiet $(RELEASED_COMMIT) -- $(RELEASED_VIEWS) \
	    || { echo "released: FAIL, a released view differs from $(RELEASED_COMMIT)"; exit 1; }
	@cmp -s <(git show $(RELEASED_COMMIT):runs/signoff.csv | grep -E '$(RELEASED_ROWS)') <(grep -E '$(RELEASED_ROWS)' runs/signoff.csv) \
	    || { echo "released: FAIL, a released row of runs/signoff.csv differs from $(RELEASED_COMMIT)"; exit 1; }
	@echo "released: PASS, $$(grep -vc '^#' runs/released-digests.txt) netlists and DEFs, $(words $(RELEASED_VIEWS)) views and the sign-off rows of $(words $(RELEASED)) revisions as in $(RELEASED_COMMIT)"
