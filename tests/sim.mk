# ============================================================================
# sim.mk: bench runs with assertions, and the drain trace
# ============================================================================

DRAIN_DIR ?= build/drain
DRAIN_RUN := drain_double_way
DRAIN_ICG := tb/models/ICGx1_ASAP7_75t_L.sv

.PHONY: drain-test assertion-runs

# The testbench puts tests/cases/ or tests/cases_b/ in front of +test, so
# the trace is reached through ../../ and DRAIN_DIR must be relative to the
# top folder. The simulator exits 0 on a failing bench and on a failed
# assertion, so the log decides: no error line, and BENCH PASS last.
# $(call drain_bench,FILE_LIST,TRACE,PLUSARGS,LOG)
drain_bench = $(call run_bench,$(1),tb_$(TOP),+test=../../$(2) $(3) +period_ns=1.111) > $(4) 2>&1; \
	tail -n 3 $(4); ! grep -A1 '^ERROR' $(4) && test "$$(tail -n 1 $(4))" = "BENCH PASS"

drain-test: eco-rtl
	rm -rf $(DRAIN_DIR)
	mkdir -p $(DRAIN_DIR)
	python3 tests/gen_cases.py $(DRAIN_RUN) --out $(DRAIN_DIR)/base
	python3 tests/gen_cases.py $(DRAIN_RUN) --stepping b --out $(DRAIN_DIR)/b
	printf '%s\n' $(DRAIN_ICG) $(RTL_FILES) $(BENCH_FILES) > $(DRAIN_DIR)/files.f
	printf '%s\n' $(DRAIN_ICG) $(ECO_RTL_FILES) $(BENCH_FILES) > $(DRAIN_DIR)/files_b.f
	$(call drain_bench,$(DRAIN_DIR)/files.f,$(DRAIN_DIR)/base/$(DRAIN_RUN),+stepping=base,$(DRAIN_DIR)/base.log)
	$(call drain_bench,$(DRAIN_DIR)/files_b.f,$(DRAIN_DIR)/b/$(DRAIN_RUN),+stepping=b,$(DRAIN_DIR)/b.log)

# Every run of both revisions' benches in the simulator, whose runs check the
# RTL's assertions. Sign-off's bench build leaves them out.
ASSERTION_DIR ?= build/assertions

assertion-runs: eco-rtl
	rm -rf $(ASSERTION_DIR)
	mkdir -p $(ASSERTION_DIR)
	printf '%s\n' $(DRAIN_ICG) $(RTL_FILES) $(BENCH_FILES) > $(ASSERTION_DIR)/files.f
	printf '%s\n' $(DRAIN_ICG) $(ECO_RTL_FILES) $(BENCH_FILES) > $(ASSERTION_DIR)/files_b.f
	@status=0; \
	for revision in base b; do \
	  list=$$([ $$revision = base ] && echo files.f || echo files_b.f); \
	  json=designs/$(TOP)$$([ $$revision = b ] && echo _b).json; \
	  python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$json > $(ASSERTION_DIR)/$$revision.runs; \
	  while read -r plusargs; do \
	    name=$$revision.$$(echo $$plusargs | tr -c 'a-z0-9_\n' '_'); \
	    $(call run_bench,$(ASSERTION_DIR)/$$list,tb_$(TOP),$$plusargs +period_ns=1.111) > $(ASSERTION_DIR)/$$name.log 2>&1; \
	    if grep -q '^ERROR' $(ASSERTION_DIR)/$$name.log || [ "$$(tail -n 1 $(ASSERTION_DIR)/$$name.log)" != "BENCH PASS" ]; then \
	      echo "FAIL  $$revision $$plusargs"; grep -A1 '^ERROR' $(ASSERTION_DIR)/$$name.log | head -n 4; status=1; \
	    else \
	      echo "PASS  $$revision $$plusargs"; \
	    fi; \
	  done < $(ASSERTION_DIR)/$$revision.runs; \
	done; \
	exit $$status
