# ============================================================================
# checks.mk: simulator commands of the netlist checks
# ============================================================================

# The netlists run from X on the kit's cell models, so timing checks and
# specify paths are off.
CHECK_SIM     ?= $(SIM) sim -nospecify --timescale 1ns/1ps --threads 4
CHECK_TIMEOUT ?= 900

# $(call run_four_state,FILE_LIST,LOG,PLUSARGS)
# Only exit 0 with the bench's PASS line passes, so a crash, a time-out or a
# run that stops early fails.
run_four_state = timeout $(CHECK_TIMEOUT) $(CHECK_SIM) -f $(1) --top four_state_tb $(3) > $(2) 2>&1; \
	status=$$?; grep -E "^(unknown|FOUR-STATE) " $(2); \
	if [ $$status -ne 0 ] || ! grep -q "^FOUR-STATE PASS" $(2); then \
	  grep -q "^FOUR-STATE FAIL" $(2) || echo "FOUR-STATE FAIL: the simulator ended with $$status and no verdict, see $(2)"; \
	  exit 1; \
	fi
