# ============================================================================
# sim.mk: bench runs with assertions, traces and the drain trace
# ============================================================================

.PHONY: cases-fast cases-b1 cases-2k cases-reset

cases-fast:
	python3 tests/gen_cases.py --stepping b --grade fast

cases-b1:
	python3 tests/gen_cases.py --stepping b1

cases-2k:
	python3 tests/gen_cases.py --stepping 2k

# Reset runs of every level: B's set also serves B1, whose limit is 0 there.
cases-reset:
	python3 tests/gen_cases.py --resets
	python3 tests/gen_cases.py --resets --stepping b
	python3 tests/gen_cases.py --resets --stepping b --grade fast
	python3 tests/gen_cases.py --resets --stepping 2k

# Command that prints the clk period of a design file.
# $$($(call clk_period,DESIGN_JSON))
clk_period = python3 -c 'import json,sys; print([clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"][0])' $(1)

DRAIN_DIR ?= build/drain
DRAIN_RUN := drain_double_way
DRAIN_ICG := tb/models/ICGx1_ASAP7_75t_L.sv

.PHONY: drain-test assertion-runs

# The testbench puts the trace set's folder, tests/SET/, in front of +test, so
# the trace is reached through ../../ and DRAIN_DIR must be relative to the
# top folder. The simulator exits 0 on a failing bench and on a failed
# assertion, so the log decides: no error line, and BENCH PASS last.
# $(call drain_bench,FILE_LIST,TRACE,PLUSARGS,LOG,DESIGN_JSON)
drain_bench = $(call run_bench,$(1),tb_$(TOP),+test=../../$(2) $(3) +period_ns=$$($(call clk_period,$(5)))) > $(4) 2>&1; \
	tail -n 3 $(4); ! grep -A1 '^ERROR' $(4) && test "$$(tail -n 1 $(4))" = "BENCH PASS"

# files of the derivative and of its bench
TLB2K_DRAIN_FILES = $(shell python3 -c 'import json; d = json.load(open("designs/$(TOP)_2k.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

drain-test: eco-rtl 2k-rtl
	rm -rf $(DRAIN_DIR)
	mkdir -p $(DRAIN_DIR)
	python3 tests/gen_cases.py $(DRAIN_RUN) --out $(DRAIN_DIR)/base
	python3 tests/gen_cases.py $(DRAIN_RUN) --stepping b --out $(DRAIN_DIR)/b
	python3 tests/gen_cases.py $(DRAIN_RUN) --stepping 2k --out $(DRAIN_DIR)/2k
	printf '%s\n' $(DRAIN_ICG) $(RTL_FILES) $(BENCH_FILES) > $(DRAIN_DIR)/files.f
	printf '%s\n' $(DRAIN_ICG) $(ECO_RTL_FILES) $(BENCH_FILES) > $(DRAIN_DIR)/files_b.f
	printf '%s\n' $(DRAIN_ICG) $(TLB2K_DRAIN_FILES) > $(DRAIN_DIR)/files_2k.f
	$(call drain_bench,$(DRAIN_DIR)/files.f,$(DRAIN_DIR)/base/$(DRAIN_RUN),+stepping=base,$(DRAIN_DIR)/base.log,designs/$(TOP).json)
	$(call drain_bench,$(DRAIN_DIR)/files_b.f,$(DRAIN_DIR)/b/$(DRAIN_RUN),+stepping=b,$(DRAIN_DIR)/b.log,designs/$(TOP)_b.json)
	$(call drain_bench,$(DRAIN_DIR)/files_2k.f,$(DRAIN_DIR)/2k/$(DRAIN_RUN),+stepping=b1 +traces=cases_2k,$(DRAIN_DIR)/2k.log,designs/$(TOP)_2k.json)

# Every run of the three revisions, the 1.0 GHz grade and the 2,048-entry
# derivative in the simulator, whose runs check the RTL's assertions.
# Sign-off's bench build leaves them out. Each level's files, runs and clk
# period come from its design file. Every B run is also replayed on the B1
# RTL with WALK_LIMIT left at 0, where B1 must give B's outputs, and on the
# derivative from its own traces. Replays that a level's own run list holds
# already are not repeated.
ASSERTION_DIR    ?= build/assertions
ASSERTION_LEVELS := $(TOP) $(TOP)_b $(TOP)_b1 $(TOP)_fast $(TOP)_2k

# replay of B on B1
B1_REPLAY      := $(TOP)_b_on_b1
B1_REPLAY_ARGS := +stepping=b1 +traces=cases_b

# B runs on the derivative, whose reset runs have a set of their own
TLB2K_REPLAY      := $(TOP)_b_on_2k
TLB2K_REPLAY_ARGS := +stepping=b1 +traces=cases_2k
TLB2K_THEN_ARGS   := +then_traces=cases_reset_2k

# The derivative's capacity pass, written on B1's model and run on B1's RTL,
# where most of its pages miss. Its trace is reached through ../../ as the
# drain trace is, so ASSERTION_DIR must be relative to the top folder.
CAPACITY_B1 := $(TOP)_b1_capacity

assertion-runs: eco-rtl b1-rtl 2k-rtl
	rm -rf $(ASSERTION_DIR)
	mkdir -p $(ASSERTION_DIR)
	@for level in $(ASSERTION_LEVELS); do \
	  json=designs/$$level.json; \
	  python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join([sys.argv[2]] + d["files"] + d["bench"]["files"]))' \
	    $$json $(DRAIN_ICG) > $(ASSERTION_DIR)/$$level.f || exit 1; \
	  python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$json > $(ASSERTION_DIR)/$$level.runs || exit 1; \
	  $(call clk_period,$$json) > $(ASSERTION_DIR)/$$level.period || exit 1; \
	done
	cp $(ASSERTION_DIR)/$(TOP)_b1.f $(ASSERTION_DIR)/$(B1_REPLAY).f
	cp $(ASSERTION_DIR)/$(TOP)_b1.period $(ASSERTION_DIR)/$(B1_REPLAY).period
	sed -E 's/\+stepping=b( |$$)/$(B1_REPLAY_ARGS)\1/' $(ASSERTION_DIR)/$(TOP)_b.runs > $(ASSERTION_DIR)/$(B1_REPLAY).all
	test "$$(grep -c -- '$(B1_REPLAY_ARGS)' $(ASSERTION_DIR)/$(B1_REPLAY).all)" = "$$(wc -l < $(ASSERTION_DIR)/$(TOP)_b.runs)"
	grep -vxF -f $(ASSERTION_DIR)/$(TOP)_b1.runs $(ASSERTION_DIR)/$(B1_REPLAY).all > $(ASSERTION_DIR)/$(B1_REPLAY).runs; test $$? -le 1
	cp $(ASSERTION_DIR)/$(TOP)_2k.f $(ASSERTION_DIR)/$(TLB2K_REPLAY).f
	cp $(ASSERTION_DIR)/$(TOP)_2k.period $(ASSERTION_DIR)/$(TLB2K_REPLAY).period
	sed -E -e 's/\+stepping=b( |$$)/$(TLB2K_REPLAY_ARGS)\1/' -e 's/\+then_traces=[a-z_0-9]+/$(TLB2K_THEN_ARGS)/' \
	  $(ASSERTION_DIR)/$(TOP)_b.runs > $(ASSERTION_DIR)/$(TLB2K_REPLAY).all
	test "$$(grep -c -- '$(TLB2K_REPLAY_ARGS)' $(ASSERTION_DIR)/$(TLB2K_REPLAY).all)" = "$$(wc -l < $(ASSERTION_DIR)/$(TOP)_b.runs)"
	grep -vxF -f $(ASSERTION_DIR)/$(TOP)_2k.runs $(ASSERTION_DIR)/$(TLB2K_REPLAY).all > $(ASSERTION_DIR)/$(TLB2K_REPLAY).runs; test $$? -le 1
	python3 tests/gen_cases.py --stepping b1 --capacity cold_miss --out $(ASSERTION_DIR)/$(CAPACITY_B1)
	cp $(ASSERTION_DIR)/$(TOP)_b1.f $(ASSERTION_DIR)/$(CAPACITY_B1).f
	cp $(ASSERTION_DIR)/$(TOP)_b1.period $(ASSERTION_DIR)/$(CAPACITY_B1).period
	echo "+test=../../$(ASSERTION_DIR)/$(CAPACITY_B1)/cold_miss +stepping=b1" > $(ASSERTION_DIR)/$(CAPACITY_B1).runs
	@status=0; \
	for level in $(ASSERTION_LEVELS) $(B1_REPLAY) $(TLB2K_REPLAY) $(CAPACITY_B1); do \
	  period=$$(cat $(ASSERTION_DIR)/$$level.period); \
	  while read -r plusargs; do \
	    name=$$level.$$(echo $$plusargs | tr -c 'a-z0-9_\n' '_'); \
	    $(call run_bench,$(ASSERTION_DIR)/$$level.f,tb_$(TOP),$$plusargs +period_ns=$$period) > $(ASSERTION_DIR)/$$name.log 2>&1; \
	    if grep -q '^ERROR' $(ASSERTION_DIR)/$$name.log || [ "$$(tail -n 1 $(ASSERTION_DIR)/$$name.log)" != "BENCH PASS" ]; then \
	      echo "FAIL  $$level $$plusargs"; grep -A1 '^ERROR' $(ASSERTION_DIR)/$$name.log | head -n 4; status=1; \
	    else \
	      echo "PASS  $$level $$plusargs"; \
	    fi; \
	    grep '^FIGURE capacity_hit_fraction' $(ASSERTION_DIR)/$$name.log || true; \
	  done < $(ASSERTION_DIR)/$$level.runs; \
	done; \
	exit $$status

# The bench on a gate netlist, every run of a level at its own clk period,
# from an unknown state (NETLIST_STARTS may add random). By default the
# grade's routed netlist runs the grade's traces at 1.0 ns.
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
	    $(CHECK_SIM) $$options -f $(NETLIST_RUN_DIR)/files.f --top tb_$(TOP) $$plusargs +period_ns=$$($(call clk_period,$(RUNS_JSON))) \
	      > $(NETLIST_RUN_DIR)/$$name.log 2>&1; \
	    if grep -q '^ERROR' $(NETLIST_RUN_DIR)/$$name.log || [ "$$(tail -n 1 $(NETLIST_RUN_DIR)/$$name.log)" != "BENCH PASS" ]; then \
	      echo "FAIL  $$start $$plusargs"; tail -n 3 $(NETLIST_RUN_DIR)/$$name.log; status=1; \
	    else \
	      echo "PASS  $$start $$plusargs"; \
	    fi; \
	  done; \
	done < $(NETLIST_RUN_DIR)/runs.txt; \
	exit $$status
