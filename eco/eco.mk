# ============================================================================
# eco.mk: B stepping synthesis, layout ECO and equivalence
# ============================================================================

ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP)_b.json"))["files"]))')
ECO_SYN_DIR   := $(ECO_DIR)/syn
ECO_NETLIST   := $(ECO_DIR)/synth/synth.v
ECO_FINAL     := $(ECO_DIR)/final

.PHONY: eco-synth eco eco-gds eco-equivalence eco-signoff signoff-b

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Only a reference for sign-off's equiv check and for the equivalence run.
# The layout is not built from it.
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_RTL_DIR)/.patched constraints/func.sdc tools/synth.tcl
	rm -rf $(ECO_SYN_DIR)
	mkdir -p $(ECO_SYN_DIR)/rtl $(@D)
	cp $(ECO_RTL_FILES) $(ECO_SYN_DIR)/rtl/
	$(call run_synthesis,$(ECO_SYN_DIR),constraints/func.sdc,$(addprefix $(ECO_SYN_DIR)/rtl/,$(notdir $(ECO_RTL_FILES))))
	cp $(ECO_SYN_DIR)/synth.v $@

# ----------------------------------------------------------------------------
# Layout ECO on the routed base
# ----------------------------------------------------------------------------
# The base is the flow's finish stage, so a clean checkout builds it first.
# ECO_BASE may name another routed base that holds finish.odb and
# finish.spef. The script fails on a check and leaves its reports, and the
# database is then removed so that the next call runs again.
ECO_BASE      := $(BUILD_DIR)/finish
ECO_BASE_DB   := $(ECO_BASE)/finish.odb
ECO_BASE_SPEF := $(ECO_BASE)/finish.spef

$(BUILD_DIR)/finish/finish.spef: $(BUILD_DIR)/finish/finish.odb
	@test -f $@

eco: $(ECO_FINAL)/final.odb

$(ECO_FINAL)/final.odb: eco/eco.tcl $(FLOW_DIR)/views.tcl $(ECO_BASE_DB) $(ECO_BASE_SPEF)
	@mkdir -p $(@D)
	STAGE_DIR=$(ECO_FINAL) INPUT_DB=$(ECO_BASE_DB) BASE_SPEF=$(ECO_BASE_SPEF) \
	  $(PNR) $(PNR_LOG) $(ECO_FINAL)/eco.log eco/eco.tcl \
	  || { rm -f $@; exit 1; }
	grep -E '^(eco|timing):' $(ECO_FINAL)/eco.log

$(ECO_FINAL)/final.def $(ECO_FINAL)/final.v: $(ECO_FINAL)/final.odb
	@test -f $@

eco-gds: $(ECO_FINAL)/final.gds

$(ECO_FINAL)/final.gds: $(ECO_FINAL)/final.def scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def $< --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@

# ----------------------------------------------------------------------------
# Equivalence and sign-off
# ----------------------------------------------------------------------------
# The ECO netlist carries the base layout's scan chains, so scan_en is held
# low and scan_out is left out.
eco-equivalence: $(ECO_FINAL)/final.v $(ECO_NETLIST)
	$(call run_equivalence,$(ECO_DIR)/eq,$(ECO_SYN_DIR)/reference.v,$<,$(ECO_SYN_DIR)/stages,--scan)

ECO_SIGNOFF_OUT ?= build/signoff/eco

eco-signoff: $(ECO_FINAL)/final.gds $(ECO_NETLIST)
	signoff run -j 4 signoff/$(TOP)_b.toml --only frozen,slack,electrical,routing --out $(ECO_SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# Whole sign-off of the B stepping
# ----------------------------------------------------------------------------
# The run reads the ECO layout that make has just rebuilt, against the base
# layout as its frozen start, and the own checks then run on the ECO netlist.
SIGNOFF_B     := signoff/$(TOP)_b.toml
SIGNOFF_B_OUT ?= build/signoff/$(TOP)_b
ECO_CHECK_DIR ?= $(ECO_DIR)/checks
ECO_MEMBERS   := u_register_file.park_reserve*=9

signoff-b: $(ECO_FINAL)/final.gds $(ECO_NETLIST) $(BUILD_DIR)/finish/finish.def
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_B) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out $(SIGNOFF_B_OUT) || true
	scripts/clock_skew --def $(ECO_FINAL)/final.def --sdc $(SDC_FILE) --platform $(PLATFORM_DIR) --tool "$(PNR)" \
	  --parasitics extraction --out $(ECO_DIR)/clocks
	$(MAKE) --no-print-directory scan-shift four-state vt-mix NETLIST=$(ECO_FINAL)/final.v CHECK_DIR=$(ECO_CHECK_DIR) \
	  SCAN_MEMBERS='$(ECO_MEMBERS)'
	$(MAKE) --no-print-directory hold-split HOLD_DEF=$(ECO_FINAL)/final.def HOLD_DIR=$(ECO_DIR)/hold
	python3 -c 'import json,sys; d=json.load(open("$(SIGNOFF_B_OUT)/report.json")); print(d["verdict"]); sys.exit(d["verdict"] != "PASS")'
