# ============================================================================
# Makefile: build, checks and sign-off of maluku_vtlb
# ============================================================================

SHELL       := /bin/bash
TOP         := maluku_vtlb

# LEVEL = fast builds the 1.0 GHz grade, LEVEL = dense the dense derivative
# and LEVEL = 2k the 2,048-entry derivative, each from synthesis on; make
# fast-TARGET, dense-TARGET and 2k-TARGET run TARGET for them.
LEVEL       ?= base
OWN_LEVELS  := fast dense 2k
LEVEL_NAME  := $(TOP)$(if $(filter $(OWN_LEVELS),$(LEVEL)),_$(LEVEL))
DESIGN_JSON := designs/$(LEVEL_NAME).json
SIGNOFF     := signoff/$(LEVEL_NAME).toml
BUILD_DIR   ?= build/$(LEVEL_NAME)
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include flow/flow.mk
include flow/trials.mk

RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

ECO_PATCH      := eco/b_stepping.patch
ECO_DIR        := build/maluku_vtlb_b
ECO_RTL_DIR    := $(ECO_DIR)/rtl

# The grade is synthesized from the B stepping's RTL, the dense derivative
# from B1's and the 2,048-entry derivative from its own patch of B1's.
B1_SOURCES     := build/$(TOP)_b1/rtl/.patched
TLB2K_SOURCES  := build/$(TOP)_2k/rtl/.patched
SYNTH_SOURCES  := $(if $(filter fast,$(LEVEL)),$(ECO_RTL_DIR)/.patched,$(if $(filter dense,$(LEVEL)),$(B1_SOURCES),$(if $(filter 2k,$(LEVEL)),$(TLB2K_SOURCES),$(RTL_FILES))))
SYN_DIR        := $(if $(filter $(OWN_LEVELS),$(LEVEL)),$(BUILD_DIR)/syn/run,build/syn/run)
EQ_DIR         := $(if $(filter $(OWN_LEVELS),$(LEVEL)),$(BUILD_DIR)/eq,build/syn/eq)
SYNTH_NETLIST  := $(BUILD_DIR)/synth/synth.v
PLACED_DEF     := $(BUILD_DIR)/place/place.def
PLACED_ODB     := $(BUILD_DIR)/place/place.odb
PLACED_NETLIST := $(BUILD_DIR)/place/place.v

.PHONY: all model cases cases-b bench synth equivalence equivalence-placed early floorplan-check ci signoff clean

all: synth

# ----------------------------------------------------------------------------
# Protocol models, test cases and bench
# ----------------------------------------------------------------------------

model:
	if [ -x model/run_murphi.sh ]; then model/run_murphi.sh; else $(MAKE) -f model/Makefile.murphi; fi

cases:
	python3 tests/gen_cases.py

cases-b:
	python3 tests/gen_cases.py --stepping b

bench: build/bench/files.f
	$(call run_bench,$<,tb_$(TOP),+test=workload +period_ns=1.111)

# The kit has no simulation model of the LVT clock gate, so the bench gets a
# behavioural one.
build/bench/files.f: $(DESIGN_JSON)
	@mkdir -p $(@D)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic open;' \
	  '  always_latch if (!CLK) open = ENA | SE;' \
	  '  assign GCLK = CLK & open;' \
	  'endmodule' > $(@D)/clock_gate_cell.sv
	printf '%s\n' $(@D)/clock_gate_cell.sv $(RTL_FILES) $(BENCH_FILES) > $@

# ----------------------------------------------------------------------------
# Synthesis and equivalence
# ----------------------------------------------------------------------------

synth: $(SYNTH_NETLIST)

# Synthesis and its reference read a copy of the RTL, so that both see the
# same text while the sources are being edited.
$(SYNTH_NETLIST): $(SYNTH_SOURCES) constraints/func.sdc tools/synth.tcl
	rm -rf $(SYN_DIR)
	mkdir -p $(SYN_DIR)/rtl $(@D)
	cp $(RTL_FILES) $(SYN_DIR)/rtl/
	$(call run_synthesis,$(SYN_DIR),constraints/func.sdc,$(addprefix $(SYN_DIR)/rtl/,$(notdir $(RTL_FILES))))
	cat $(SYN_DIR)/reports/units.txt
	cp $(SYN_DIR)/synth.v $@

equivalence: $(SYNTH_NETLIST)
	$(call run_equivalence,$(EQ_DIR)/synth,$(SYN_DIR)/reference.v,$<,$(SYN_DIR)/stages)

# The placed netlist holds scan flops and buffers, so scan_en is held low and
# scan_out is left out of the comparison.
equivalence-placed: $(PLACED_NETLIST)
	$(call run_equivalence,$(EQ_DIR)/placed,$(SYN_DIR)/reference.v,$<,$(SYN_DIR)/stages,--scan)

# The routed netlist is compared the same way.
equivalence-final: $(BUILD_DIR)/finish/finish.v
	$(call run_equivalence,$(EQ_DIR)/final,$(SYN_DIR)/reference.v,$<,$(SYN_DIR)/stages,--scan)

$(PLACED_NETLIST): $(PLACED_ODB)
	@mkdir -p $(EQ_DIR)/export
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(EQ_DIR)/export/write_netlist.tcl
	$(PNR) $(PNR_LOG) $(EQ_DIR)/export/write_netlist.log $(EQ_DIR)/export/write_netlist.tcl

# ----------------------------------------------------------------------------
# Placement checks
# ----------------------------------------------------------------------------

EARLY_OUT ?= build/signoff/$(LEVEL_NAME).early

early: $(PLACED_DEF)
	signoff run -j 4 $(SIGNOFF) --early $< --out $(EARLY_OUT)

floorplan-check: check-floorplan

# ----------------------------------------------------------------------------
# Netlist checks
# ----------------------------------------------------------------------------

include tools/checks.mk

CHECK_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(PLACED_NETLIST))
CHECK_DIR    ?= build/checks

.PHONY: scan-shift four-state vt-mix

scan-shift:
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --sim "$(CHECK_SIM)" \
	  --first-stage '$(SYNC_FIRST_STAGE)' --timeout $(CHECK_TIMEOUT) --out $(CHECK_DIR)/scan_shift \
	  $(foreach member,$(SCAN_MEMBERS),--member '$(member)')

# The 2,048-entry derivative reads its own IDENT.
FOUR_STATE_ARGS = $(if $(filter 2k,$(LEVEL)),+ident=56540002)

four-state:
	python3 scripts/netlist_models.py --netlist $(CHECK_NETLIST) --out $(CHECK_DIR)/four_state \
	  --extra tests/four_state_tb.sv
	$(call run_four_state,$(CHECK_DIR)/four_state/files.f,$(CHECK_DIR)/four_state/sim.log,$(FOUR_STATE_ARGS))

vt-mix:
	python3 scripts/vt_mix.py --netlist $(CHECK_NETLIST)

# ----------------------------------------------------------------------------
# B stepping
# ----------------------------------------------------------------------------

.PHONY: eco-rtl

eco-rtl: $(ECO_RTL_DIR)/.patched

# The base sources are copied and patched with no fuzz and no offset, so a
# patch that no longer fits the frozen RTL stops the build.
$(ECO_RTL_DIR)/.patched: $(wildcard rtl/*.sv) $(ECO_PATCH)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp rtl/*.sv $(ECO_RTL_DIR)/
	patch -p1 -d $(ECO_DIR) --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -i $(abspath $(ECO_PATCH)) > $(ECO_DIR)/patch.log \
	  || { cat $(ECO_DIR)/patch.log; exit 1; }
	cat $(ECO_DIR)/patch.log
	! grep -q offset $(ECO_DIR)/patch.log
	touch $@

include eco/eco.mk
include eco/b1.mk
include eco/tlb2k.mk
include flow/handoff.mk
include tests/sim.mk

# ----------------------------------------------------------------------------
# 1.0 GHz grade
# ----------------------------------------------------------------------------
# make fast-TARGET runs TARGET with the grade's settings in its own build
# folder. The folder and netlist are named on the command line, because the
# 900 MHz values are exported to every sub-make.
FAST_DIR := build/$(TOP)_fast

fast-%:
	$(MAKE) --no-print-directory LEVEL=fast BUILD_DIR=$(FAST_DIR) NETLIST=$(FAST_DIR)/synth/synth.v $*

# ----------------------------------------------------------------------------
# Dense derivative
# ----------------------------------------------------------------------------
# The B1 function in a smaller outline, synthesized and laid out anew
DENSE_DIR := build/$(TOP)_dense

dense-%:
	$(MAKE) --no-print-directory LEVEL=dense BUILD_DIR=$(DENSE_DIR) NETLIST=$(DENSE_DIR)/synth/synth.v $*

# ----------------------------------------------------------------------------
# 2,048-entry derivative
# ----------------------------------------------------------------------------
# The B1 function with a TLB of 256 sets per way, synthesized and laid out
# anew in its own outline
TLB2K_DIR := build/$(TOP)_2k

2k-%:
	$(MAKE) --no-print-directory LEVEL=2k BUILD_DIR=$(TLB2K_DIR) NETLIST=$(TLB2K_DIR)/synth/synth.v $*

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each level's chain from synthesis to its early run goes in the
# background beside the others and the benches, and its steps run in
# order. Logs are printed once every chain is done.
CI_CHAIN_BASE  := synth place equivalence-placed early floorplan-check scan-shift four-state vt-mix
CI_CHAIN_FAST  := fast-place fast-early
CI_CHAIN_DENSE := dense-place dense-early
CI_CHAIN_2K    := 2k-place 2k-early
CI_BENCHES     := ci-bench ci-bench-b ci-bench-b1 ci-bench-2k
CI_FOREGROUND  := assertion-runs drain-test
CI_STEPS       := $(CI_BENCHES) $(CI_FOREGROUND) $(CI_CHAIN_BASE) $(CI_CHAIN_FAST) $(CI_CHAIN_DENSE) $(CI_CHAIN_2K)
CI_LOG_DIR     := build/ci

BENCH_OUT ?= build/signoff/ci-bench

.PHONY: ci-bench ci-bench-b ci-bench-b1 ci-bench-2k
ci-bench-b: eco-rtl
	signoff run -j 4 signoff/$(TOP)_b.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench-b

ci-bench-b1: b1-rtl
	signoff run -j 4 signoff/$(TOP)_b1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench-b1

ci-bench-2k: 2k-rtl
	signoff run -j 4 signoff/$(TOP)_2k.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench-2k

ci-bench:
	signoff run -j 4 $(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BENCH_OUT)

# Every step runs even after a failure, so one landing shows all that broke.
# A step whose miss stands in tb/pending (a row ci_STEP, with dashes as
# underscores) is counted as a listed miss, never as a pass; a listed step
# that passes fails CI until its row is removed.
LISTED_STEPS := $(shell awk '/^ci_/ {sub(/^ci_/, "", $$1); gsub(/_/, "-", $$1); print $$1}' tb/pending 2>/dev/null)

ci:
	@rm -rf $(CI_LOG_DIR); mkdir -p $(CI_LOG_DIR); start=$$(date +%s); \
	$(MAKE) --no-print-directory eco-rtl b1-rtl 2k-rtl > $(CI_LOG_DIR)/eco-rtl.log 2>&1; \
	for chain in $(CI_BENCHES) "$(CI_CHAIN_BASE)" "$(CI_CHAIN_FAST)" "$(CI_CHAIN_DENSE)" "$(CI_CHAIN_2K)"; do \
	  ( for step in $$chain; do \
	      $(MAKE) --no-print-directory $$step > $(CI_LOG_DIR)/$$step.log 2>&1; \
	      echo $$? > $(CI_LOG_DIR)/$$step.status; \
	      echo "ci: $$step ended after $$(( ($$(date +%s) - start) / 60 )) min"; \
	    done ) & \
	done; \
	for step in $(CI_FOREGROUND); do \
	  $(MAKE) --no-print-directory $$step > $(CI_LOG_DIR)/$$step.log 2>&1; \
	  echo $$? > $(CI_LOG_DIR)/$$step.status; \
	  echo "ci: $$step ended after $$(( ($$(date +%s) - start) / 60 )) min"; \
	done; \
	wait; \
	for step in $(CI_STEPS); do echo "ci: $$step"; cat $(CI_LOG_DIR)/$$step.log; done; \
	passed=0; failed=0; listed=0; \
	for step in $(CI_STEPS); do \
	  case " $(LISTED_STEPS) " in *" $$step "*) pending=1 ;; *) pending=0 ;; esac; \
	  status=$$(cat $(CI_LOG_DIR)/$$step.status 2>/dev/null || echo 1); \
	  if [ "$$status" = 0 ]; then \
	    if [ $$pending -eq 1 ]; then \
	      failed=$$((failed + 1)); echo "ci: $$step passed, so its row in tb/pending must go"; \
	    else \
	      passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    fi; \
	  elif [ $$pending -eq 1 ]; then \
	    listed=$$((listed + 1)); echo "ci: $$step failed, a miss listed in tb/pending"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step failed"; \
	  fi; \
	done; \
	echo "ci: listed misses: $$listed"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# A whole run reads the layout that make has just rebuilt, and the own checks
# and the equivalence proof then run on its routed netlist. Each run writes
# its figures to runs/signoff.csv, against which later runs and a release are
# compared. The layouts are built side by side, and the runs follow
# one at a time.
# SIGNOFF_FLAGS=--release makes each run a release run instead, which
# compares the figures with the record and writes none.
SIGNOFF_OUT    ?= build/signoff/$(LEVEL_NAME)
SIGNOFF_JOBS   ?= 12
SIGNOFF_FLAGS  ?=
SIGNOFF_RECORD  = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)
FINAL_NETLIST = $(BUILD_DIR)/finish/finish.v
LEVEL_CHECKS ?= $(if $(filter $(OWN_LEVELS),$(LEVEL)),$(BUILD_DIR)/checks,build/checks)

.PHONY: signoff-level layouts

signoff-level: gds
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); \
	$(MAKE) --no-print-directory floorplan-check || status=1; \
	$(MAKE) --no-print-directory clock-skew || status=1; \
	$(MAKE) --no-print-directory hold-split || status=1; \
	$(MAKE) --no-print-directory scan-shift four-state vt-mix NETLIST=$(FINAL_NETLIST) CHECK_DIR=$(LEVEL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory equivalence-final || status=1; \
	python3 -c 'import json,sys; d=json.load(open("$(SIGNOFF_OUT)/report.json")); print("$(LEVEL_NAME):", d["verdict"]); sys.exit(d["verdict"] != "PASS")' \
	  || status=1; \
	exit $$status

layouts: eco-rtl b1-rtl 2k-rtl
	$(MAKE) --no-print-directory -j 4 metal-gds fast-gds dense-gds 2k-gds

signoff: layouts
	@status=0; \
	$(MAKE) --no-print-directory signoff-level || status=1; \
	$(MAKE) --no-print-directory signoff-b || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory signoff-b1 || status=1; \
	$(MAKE) --no-print-directory b1-equivalence || status=1; \
	$(MAKE) --no-print-directory fast-signoff-level || status=1; \
	$(MAKE) --no-print-directory dense-signoff-level || status=1; \
	$(MAKE) --no-print-directory 2k-signoff-level || status=1; \
	for name in $(TOP) $(TOP)_b $(TOP)_b1 $(TOP)_fast $(TOP)_dense $(TOP)_2k; do \
	  python3 -c 'import json,sys; print(sys.argv[1] + ":", json.load(open(sys.argv[2]))["verdict"])' \
	    $$name build/signoff/$$name/report.json || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/syn build/bench $(SYNTH_NETLIST)
