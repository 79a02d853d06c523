# ============================================================================
# pnr.mk: place and route command
# ============================================================================

# $(PNR) $(PNR_LOG) LOG SCRIPT runs one stage script and exits.
PNR     ?= laypnr -exit -no_init -no_splash -threads 4
PNR_LOG ?= -log
