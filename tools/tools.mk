# ============================================================================
# tools.mk: synthesis, equivalence and simulation commands
# ============================================================================

SYNTH ?= gatesyn
EQUIV ?= eqcheck
SIM   ?= poppy

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call run_synthesis,OUTPUT_DIR,SDC,RTL_FILES)
# Writes synth.v, reference.v, stages/ and reports/ into OUTPUT_DIR, and
# prints the result and self-check lines of the log.
run_synthesis = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -n 20 $(1)/synth.log; exit 1; }; \
	grep -E "FLOW-040|PROOF-001" $(1)/synth.log

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call run_equivalence,WORK_DIR,REFERENCE,NETLIST,STAGES,EXTRA)
# The job runs in the real folder of WORK_DIR with its inputs in in/, and
# only exit 0 passes. EQCHECK_VERBOSE keeps the ladder's lines in run.log,
# and its "refuted in" lines name the registers where a failing netlist
# first parts from the synthesis stages.
run_equivalence = python3 tools/eqcheck_job.py --reference $(2) --netlist $(3) \
	$(if $(4),--stages $(4)) --work $(1) $(5) && \
	work=$$(realpath $(1)) && cd $$work && EQCHECK_VERBOSE=1 $(EQUIV) --config job.yaml > run.log 2>&1; \
	status=$$?; grep -E "Found difference|Verdict" $$work/run.log || tail -n 2 $$work/run.log; exit $$status

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(call run_bench,FILE_LIST,TOP,PLUSARGS)
run_bench = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1fs $(3)
