# Synthesis and layout tools

SYNTH := gatesyn tools/synth.tcl

# Stop at a constraint that matches nothing or anything else that the tool
# would guess, and end each stage on its own checks. The SRAM Liberty's
# default_connection_class attribute is unknown to the timer and harmless.
PNR := laypnr --no-guess --allow STA-9790 -exit
export FLOW_HOOKS := tools/pnr_hooks.tcl

# Versions, which count among each stage's inputs
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
