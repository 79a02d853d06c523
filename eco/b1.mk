# ============================================================================
# b1.mk: B1 stepping RTL, traces and layout
# ============================================================================

B1_PATCH   := eco/b1_stepping.patch
B1_DIR     := build/$(TOP)_b1
B1_RTL_DIR := $(B1_DIR)/rtl

.PHONY: b1-rtl

# ----------------------------------------------------------------------------
# B1 RTL and traces
# ----------------------------------------------------------------------------
# B1 is patched onto the B stepping's sources, with no fuzz and no offset, so
# a patch that no longer fits either revision stops the build. The traces
# are written by make cases-b1 (tests/sim.mk).
b1-rtl: $(B1_RTL_DIR)/.patched

$(B1_RTL_DIR)/.patched: $(ECO_RTL_DIR)/.patched $(B1_PATCH)
	rm -rf $(B1_RTL_DIR)
	mkdir -p $(B1_RTL_DIR)
	cp $(ECO_RTL_DIR)/*.sv $(B1_RTL_DIR)/
	patch -p1 -d $(B1_DIR) --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	  -i $(abspath $(B1_PATCH)) > $(B1_DIR)/patch.log \
	  || { cat $(B1_DIR)/patch.log; exit 1; }
	cat $(B1_DIR)/patch.log
	! grep -q offset $(B1_DIR)/patch.log
	touch $@

# ----------------------------------------------------------------------------
# Metal-only layout change on the routed B layout
# ----------------------------------------------------------------------------
# The connections are made in the B database, the wires that led to pins
# which left their nets are cut back, the changed nets are routed on M2 to M4
# among held wires in a scratch session, and their wiring is spliced into
# the layout. No cell is added, moved or resized. Each step writes its own
# file, so a failed step leaves the earlier ones to look at.
B1_FINAL      := $(B1_DIR)/final
B1_START      := $(ECO_FINAL)/final.def
B1_LAYERS     := M1 V1 M2 V2 M3 V3 M4
B1_ROUTE_ENV  := ECO_BOTTOM_LAYER=M2 ECO_TOP_LAYER=M4 ECO_DETAIL_TOP_LAYER=M4
B1_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: metal metal-gds

metal: $(B1_FINAL)/final.def

# A spare whose pin the held wires shut in stops the route (DRT-0073), and a
# route can leave violations among the pins of a cluster. The spare named,
# or the used one nearest each violation, goes on the list of spares that
# the connections leave out, and the connections, the cut and the route run
# again, at most four times.
B1_ATTEMPTS := 4

$(B1_FINAL)/scratch/routed.def: eco/metal.tcl eco/metal_wires.py eco/metal_route.tcl $(FLOW_DIR)/views.tcl \
                                $(ECO_FINAL)/final.odb
	@mkdir -p $(@D)
	rm -f $(B1_FINAL)/blocked_spares.txt; touch $(B1_FINAL)/blocked_spares.txt
	@for attempt in $$(seq $(B1_ATTEMPTS)); do \
	  echo "metal: attempt $$attempt, spares left out: $$(tr '\n' ' ' < $(B1_FINAL)/blocked_spares.txt)"; \
	  STAGE_DIR=$(B1_FINAL) INPUT_DB=$(ECO_FINAL)/final.odb BLOCKED_SPARES=$(B1_FINAL)/blocked_spares.txt \
	    $(B1_ROUTE_ENV) $(PNR) $(PNR_LOG) $(B1_FINAL)/metal.log eco/metal.tcl || exit 1; \
	  grep -E '^metal: [0-9]' $(B1_FINAL)/metal.log; \
	  python3 eco/metal_wires.py cut --def $(B1_FINAL)/edited.def --lef $(B1_LEFS) \
	    --removed $(B1_FINAL)/removed_pins.txt --layers $(B1_LAYERS) --reconnect $(B1_FINAL)/parted_pins.txt \
	    --out $(B1_FINAL)/cut.def > $(B1_FINAL)/cut.log || { cat $(B1_FINAL)/cut.log; exit 1; }; \
	  tail -n 2 $(B1_FINAL)/cut.log; \
	  cat $(B1_FINAL)/added_pins.txt $(B1_FINAL)/parted_pins.txt > $(B1_FINAL)/route_pins.txt; \
	  if STAGE_DIR=$(B1_FINAL)/scratch SCRATCH_DEF=$(B1_FINAL)/cut.def ADDED_PINS=$(B1_FINAL)/route_pins.txt \
	       NEW_NETS=$(B1_FINAL)/new_nets.txt $(B1_ROUTE_ENV) \
	       $(PNR) $(PNR_LOG) $(B1_FINAL)/scratch/route.log eco/metal_route.tcl; then \
	    grep -E '^metal_route:|Number of violations' $(B1_FINAL)/scratch/route.log | tail -n 4; exit 0; \
	  fi; \
	  blocked=$$(grep -oE 'DRT-0073\] No access point for spare_[A-Za-z0-9_]+' $(B1_FINAL)/scratch/route.log \
	    | sed 's/.* for //'); \
	  if [ -z "$$blocked" ] && [ -s $(B1_FINAL)/scratch/route_drc.rpt ]; then \
	    blocked=$$(python3 eco/metal_wires.py blockers --drc $(B1_FINAL)/scratch/route_drc.rpt \
	      --used $(B1_FINAL)/spares_used.txt) || exit 1; \
	  fi; \
	  if [ -z "$$blocked" ]; then tail -n 5 $(B1_FINAL)/scratch/route.log; exit 1; fi; \
	  echo "metal: left out next: $$blocked"; \
	  echo $$blocked | tr ' ' '\n' >> $(B1_FINAL)/blocked_spares.txt; \
	done; \
	rm -f $@; exit 1

$(B1_FINAL)/spliced.def: $(B1_FINAL)/scratch/routed.def
	python3 eco/metal_wires.py splice --def $(B1_FINAL)/cut.def --routed $< \
	  --nets $(B1_FINAL)/scratch/routed_nets.txt --tech-lef $(word 1,$(B1_LEFS)) --layers $(B1_LAYERS) \
	  --out $@ > $(B1_FINAL)/splice.log || { cat $(B1_FINAL)/splice.log; rm -f $@; exit 1; }
	tail -n 1 $(B1_FINAL)/splice.log

$(B1_FINAL)/final.def: $(B1_FINAL)/spliced.def eco/metal_read.tcl eco/metal_final.tcl $(FLOW_DIR)/views.tcl
	STAGE_DIR=$(B1_FINAL) SPLICED_DEF=$< $(PNR) $(PNR_LOG) $(B1_FINAL)/read.log eco/metal_read.tcl
	STAGE_DIR=$(B1_FINAL) INPUT_DB=$(B1_FINAL)/spliced.odb REGISTER_MAP=$(B1_FINAL)/register_map.txt \
	  $(PNR) $(PNR_LOG) $(B1_FINAL)/final.log eco/metal_final.tcl || { rm -f $@; exit 1; }
	grep -E '^(metal|timing|antennas):' $(B1_FINAL)/final.log
	cp $< $@
	python3 eco/metal_wires.py cells --start $(B1_START) --final $@ || { rm -f $@; exit 1; }

$(B1_FINAL)/final.v $(B1_FINAL)/final.spef: $(B1_FINAL)/final.def
	@test -f $@

metal-gds: $(B1_FINAL)/final.gds

$(B1_FINAL)/final.gds: $(B1_FINAL)/final.def scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def $< --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(B1_LEFS) --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@

# ----------------------------------------------------------------------------
# Synthesis of the B1 RTL and equivalence
# ----------------------------------------------------------------------------
# The resynthesized B1 RTL is sign-off's reference for the metal change; the
# layout is not built from it.
B1_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(TOP)_b1.json"))["files"]))')
B1_SYN_DIR   := $(B1_DIR)/syn
B1_NETLIST   := $(B1_DIR)/synth/synth.v

.PHONY: b1-synth b1-equivalence signoff-b1

b1-synth: $(B1_NETLIST)

$(B1_NETLIST): $(B1_RTL_DIR)/.patched constraints/func.sdc tools/synth.tcl
	rm -rf $(B1_SYN_DIR)
	mkdir -p $(B1_SYN_DIR)/rtl $(@D)
	cp $(B1_RTL_FILES) $(B1_SYN_DIR)/rtl/
	$(call run_synthesis,$(B1_SYN_DIR),constraints/func.sdc,$(addprefix $(B1_SYN_DIR)/rtl/,$(notdir $(B1_RTL_FILES))))
	cp $(B1_SYN_DIR)/synth.v $@

# The spare flops that hold WALK_LIMIT keep their names in the layout. The
# equivalence job reads a copy of the netlist in which they carry the
# register names that synthesis gives.
$(B1_DIR)/eq_in/final.v: $(B1_FINAL)/final.v $(B1_FINAL)/register_map.txt eco/metal_wires.py
	@mkdir -p $(@D)
	python3 eco/metal_wires.py names --netlist $< --map $(B1_FINAL)/register_map.txt --out $@

b1-equivalence: $(B1_DIR)/eq_in/final.v $(B1_NETLIST)
	$(call run_equivalence,$(B1_DIR)/eq,$(B1_SYN_DIR)/reference.v,$<,$(B1_SYN_DIR)/stages,--scan)

# ----------------------------------------------------------------------------
# Whole sign-off of B1
# ----------------------------------------------------------------------------
SIGNOFF_B1     := signoff/$(TOP)_b1.toml
SIGNOFF_B1_OUT ?= build/signoff/$(TOP)_b1
B1_CHECK_DIR   ?= $(B1_DIR)/checks

signoff-b1: $(B1_FINAL)/final.gds $(B1_NETLIST) $(ECO_FINAL)/final.def
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_B1) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) --out $(SIGNOFF_B1_OUT) || true
	scripts/clock_skew --def $(B1_FINAL)/final.def --sdc $(SDC_FILE) --platform $(PLATFORM_DIR) --tool "$(PNR)" \
	  --parasitics extraction --out $(B1_DIR)/clocks
	$(MAKE) --no-print-directory scan-shift four-state vt-mix NETLIST=$(B1_FINAL)/final.v CHECK_DIR=$(B1_CHECK_DIR) \
	  SCAN_MEMBERS='$(ECO_MEMBERS)'
	$(MAKE) --no-print-directory hold-split HOLD_DEF=$(B1_FINAL)/final.def HOLD_DIR=$(B1_DIR)/hold
	python3 -c 'import json,sys; d=json.load(open("$(SIGNOFF_B1_OUT)/report.json")); print(d["verdict"]); sys.exit(d["verdict"] != "PASS")'
