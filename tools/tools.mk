# Synthesis and layout tools

SYNTH := gatesyn tools/synth.tcl

# Stop at a constraint that matches nothing or anything else that the tool
# would guess, and end each stage on its own checks. The SRAM Liberty's
# default_connection_class attribute is unknown to the timer and harmless
# (STA-9790). The later stages switch to the shift constraints once the
# functional ones are done with, which drops those (STA-3451).
PNR := laypnr --no-guess --allow STA-9790 --allow STA-3451 -exit
export FLOW_HOOKS := tools/pnr_hooks.tcl

# The router stops on LEF rules that no step of it holds, current density
# and metal density (DRT-9890). Sign-off judges neither in the router.
PNR_ROUTE := $(PNR) --allow DRT-9890

# Timing reports of a finished layout change nothing, so they run without
# the end-of-run layout checks
PNR_REPORT := laypnr -exit

# Versions, which count among each stage's inputs
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# The timing views leave out exceptions written with -to, such as the
# bounds between the two clocks, and so come out tighter (LPN-0006).
PNR_VIEWS := $(PNR) --allow LPN-0006
