# Compact derivative hampi_pna_compact: the released RTL on a rectangle at
# 60% utilization, with the second stepping's hold and transition limits

COMPACT := hampi_pna_compact

ifeq ($(REVISION),$(COMPACT))
SYNTH_SDC := constraints/func.sdc
FUNC_SDC := eco/func.sdc
SHIFT_SDC := eco/shift.sdc
SDC += eco/func.sdc eco/shift.sdc
FLOW_SETTINGS := compact/settings.tcl
export FLOW_SETTINGS
FLOORPLAN_TCL := compact/floorplan.tcl compact/pins.tcl flow/pin_rows.tcl
endif

# Any target of the flow, for the derivative
compact-%:
	$(MAKE) REVISION=$(COMPACT) $*
