# ============================================================================
# eco.mk: B stepping synthesis, layout ECO and equivalence
# ============================================================================

ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP)_b.json"))["files"]))')
ECO_SYN_DIR   := $(ECO_DIR)/syn
ECO_NETLIST   := $(ECO_DIR)/synth/synth.v
ECO_FINAL     := $(ECO_DIR)/final
ECO_BASE      := build/$(TOP)/finish

.PHONY: eco-synth eco eco-gds eco-equivalence eco-signoff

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
# The base database and its parasitics are named by their full paths, so that
# make takes them as they are and never rebuilds the base layout from here.
ECO_BASE_FILES := $(abspath $(ECO_BASE)/finish.odb $(ECO_BASE)/finish.spef)

eco: $(ECO_FINAL)/final.odb

$(ECO_FINAL)/final.odb: eco/eco.tcl $(FLOW_DIR)/views.tcl $(ECO_BASE_FILES)
	@mkdir -p $(@D)
	STAGE_DIR=$(ECO_FINAL) INPUT_DB=$(word 1,$(ECO_BASE_FILES)) BASE_SPEF=$(word 2,$(ECO_BASE_FILES)) \
	  $(PNR) $(PNR_LOG) $(ECO_FINAL)/eco.log eco/eco.tcl
	grep -E '^(eco|timing):' $(ECO_FINAL)/eco.log

$(ECO_FINAL)/final.def $(ECO_FINAL)/final.v: $(ECO_FINAL)/final.odb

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
