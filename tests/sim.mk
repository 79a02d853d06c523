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

# The bench on a gate netlist, every run of a revision, from an unknown
# state (NETLIST_STARTS may add random). This stands in for sign-off's gate
# runs of the 1.0 GHz grade, whose traces are clocked at 1.111 ns only.
# make netlist-runs NETLIST_UNDER_TEST=NETLIST RUNS_JSON=DESIGN_JSON
NETLIST_STARTS     ?= unknown
NETLIST_UNDER_TEST ?= build/$(TOP)_fast/finish/finish.v
RUNS_JSON          ?= designs/$(TOP)_fast.json
NETLIST_RUN_DIR    ?= build/netlist_runs/$(notdir $(patsubst %/,%,$(dir $(NETLIST_UNDER_TEST))))

netlist-runs: $(NETLIST_UNDER_TEST)
	rm -rf $(NETLIST_RUN_DIR)
	mkdir -p $(NETLIST_RUN_DIR)
	python3 scripts/netlist_models.py --netlist $(NETLIST_UNDER_TEST) --out $(NETLIST_RUN_DIR) --extra tb/tb_maluku_vtlb.sv
	python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(RUNS_JSON) \
	  > $(NETLIST_RUN_DIR)/runs.txt
	@status=0; \
	while read -r plusargs; do \
	  for start in $(NETLIST_STARTS); do \
	    name=$$start.$$(echo $$plusargs | tr -c 'a-z0-9_\n' '_'); \
	    options=$$([ $$start = random ] && echo "--two-state=random:1 --two-state-module dut"); \
	    $(CHECK_SIM) $$options -f $(NETLIST_RUN_DIR)/files.f --top tb_$(TOP) $$plusargs +period_ns=1.111 \
	      > $(NETLIST_RUN_DIR)/$$name.log 2>&1; \
	    if grep -q '^ERROR' $(NETLIST_RUN_DIR)/$$name.log || [ "$$(tail -n 1 $(NETLIST_RUN_DIR)/$$name.log)" != "BENCH PASS" ]; then \
	      echo "FAIL  $$start $$plusargs"; tail -n 3 $(NETLIST_RUN_DIR)/$$name.log; status=1; \
	    else \
	      echo "PASS  $$start $$plusargs"; \
	    fi; \
	  done; \
	done < $(NETLIST_RUN_DIR)/runs.txt; \
	exit $$status
