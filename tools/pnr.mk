# ============================================================================
# pnr.mk: place and route command
# ============================================================================

# $(PNR) $(PNR_LOG) LOG SCRIPT runs one stage script and exits.
PNR     ?= laypnr -exit -no_init -no_splash -threads 4
PNR_LOG ?= -log

# Limits of the clock tree in the layout tool's own options. The values are
# the flow's (flow/config.mk).
export CTS_TOOL_ARGS = -max_skew $(CLOCK_MAX_SKEW) -max_sink_slew $(CLOCK_MAX_SLEW)
