# ============================================================================
# handoff.mk: hand-off views of the six levels
# ============================================================================

HANDOFF_DIR       ?= build/handoff
HANDOFF_THREADS   ?= 4
HANDOFF_BASE_ODB  ?= $(BUILD_DIR)/finish/finish.odb
HANDOFF_BASE_GDS  ?= $(BUILD_DIR)/finish/finish.gds
HANDOFF_B_ODB     ?= build/$(DESIGN_NAME)_b/final/final.odb
HANDOFF_B_GDS     ?= build/$(DESIGN_NAME)_b/final/final.gds
HANDOFF_B1_ODB    ?= build/$(DESIGN_NAME)_b1/final/final.odb
HANDOFF_B1_GDS    ?= build/$(DESIGN_NAME)_b1/final/final.gds
HANDOFF_FAST_ODB  ?= build/$(DESIGN_NAME)_fast/finish/finish.odb
HANDOFF_FAST_GDS  ?= build/$(DESIGN_NAME)_fast/finish/finish.gds
HANDOFF_DENSE_ODB ?= build/$(DESIGN_NAME)_dense/finish/finish.odb
HANDOFF_DENSE_GDS ?= build/$(DESIGN_NAME)_dense/finish/finish.gds
HANDOFF_2K_ODB    ?= build/$(DESIGN_NAME)_2k/finish/finish.odb
HANDOFF_2K_GDS    ?= build/$(DESIGN_NAME)_2k/finish/finish.gds
HANDOFF_STA       ?= sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-base handoff-b handoff-b1 handoff-fast handoff-dense handoff-2k

handoff: handoff-base handoff-b handoff-b1 handoff-fast handoff-dense handoff-2k

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------
# The layouts are named by their full paths, so that make takes them as they
# are and never rebuilds a layout from here.
#
# $(call handoff_rule,LEVEL,ODB,GDS,CORE_PERIOD_PS)
define handoff_rule
HANDOFF_$(1) := $(HANDOFF_DIR)/$(1)
HANDOFF_$(1)_ENV := HANDOFF_DIR=$(HANDOFF_DIR)/$(1) INPUT_DB=$(abspath $(2)) LAYOUT_THREADS=$(HANDOFF_THREADS) \
                    CORE_PERIOD_PS=$(4)

handoff-$(1): $(HANDOFF_DIR)/$(1)/readback.txt

# Stream
$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME).gds: $(abspath $(3))
	@mkdir -p $$(@D)
	cp $$< $$@
	cmp $$< $$@

# Abstract, netlist, parasitics and pin positions
$(HANDOFF_DIR)/$(1)/views.done: $(abspath $(2)) $(FLOW_DIR)/handoff_views.tcl $(FLOW_DIR)/views.tcl \
                                $(FLOW_DIR)/pin_order.txt constraints/func.sdc
	@mkdir -p $$(@D)/logs
	$$(HANDOFF_$(1)_ENV) SDC_FILE=constraints/func.sdc \
	  $(PNR) $(PNR_LOG) $$(@D)/logs/views.log $(FLOW_DIR)/handoff_views.tcl
	cp $(FLOW_DIR)/pin_order.txt $$(@D)/pin_order.txt
	touch $$@

# One SDC a mode, with nothing left to source
$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc $(HANDOFF_DIR)/$(1)/views.done $(FLOW_DIR)/handoff_sdc.tcl
	$$(HANDOFF_$(1)_ENV) SDC_FILE=$$< HANDOFF_MODE=$$* \
	  $(PNR) $(PNR_LOG) $$(@D)/logs/sdc_$$*.log $(FLOW_DIR)/handoff_sdc.tcl
	if grep -nE '^[[:space:]]*source|/opt/' $$@; then rm $$@; exit 1; fi

# The timing models are written without the driving cells.
$(HANDOFF_DIR)/$(1)/work/model.sdc: $(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_func.sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(call handoff_model_rule,$(1),ss,SS)
$(call handoff_model_rule,$(1),ff,FF)

# Abstract against the layout's pin positions, in a fresh session
$(HANDOFF_DIR)/$(1)/logs/check_lef.log: $(HANDOFF_DIR)/$(1)/views.done $(FLOW_DIR)/handoff_check_lef.tcl
	$$(HANDOFF_$(1)_ENV) $(PNR) $(PNR_LOG) $$@.run $(FLOW_DIR)/handoff_check_lef.tcl
	! grep -E '^\[(WARNING|ERROR)' $$@.run
	mv $$@.run $$@

# Models, netlist, SPEF and SDC in the static timer, one corner and mode a
# session. Any message between the marks around read_sdc and check_setup
# fails the check.
$(HANDOFF_DIR)/$(1)/logs/check_%.log: $(addprefix $(HANDOFF_DIR)/$(1)/$(DESIGN_NAME),_func.sdc _shift.sdc _ss.lib _ff.lib) \
                                      $(FLOW_DIR)/handoff_check_timing.tcl
	HANDOFF_DIR=$$(HANDOFF_$(1)) HANDOFF_PROCESS=$$(word 1,$$(subst _, ,$$*)) HANDOFF_MODE=$$(word 2,$$(subst _, ,$$*)) \
	  $(HANDOFF_STA) $(FLOW_DIR)/handoff_check_timing.tcl > $$@.run 2>&1 || { tail -n 5 $$@.run; exit 1; }
	awk '/^readback: checks begin/ {on = 1; next} /^readback: checks end/ {on = 0; done = 1} \
	  on {print; bad = 1} END {exit bad || !done}' $$@.run
	mv $$@.run $$@

$(HANDOFF_DIR)/$(1)/readback.txt: $(HANDOFF_DIR)/$(1)/$(DESIGN_NAME).gds \
                                  $(addprefix $(HANDOFF_DIR)/$(1)/logs/check_,lef.log SS_func.log SS_shift.log FF_func.log FF_shift.log)
	grep -h '^readback:' $$(filter %.log,$$^) > $$@
	cat $$@
endef

# $(call handoff_model_rule,REVISION,CORNER,PROCESS)
# One session a corner, with that corner's libraries alone.
define handoff_model_rule
$(HANDOFF_DIR)/$(1)/$(DESIGN_NAME)_$(2).lib: $(HANDOFF_DIR)/$(1)/work/model.sdc $(FLOW_DIR)/handoff_model.tcl
	$$(HANDOFF_$(1)_ENV) HANDOFF_SDC=$$< HANDOFF_PROCESS=$(3) \
	  $(PNR) $(PNR_LOG) $$(@D)/logs/model_$(2).log $(FLOW_DIR)/handoff_model.tcl
endef

$(eval $(call handoff_rule,base,$(HANDOFF_BASE_ODB),$(HANDOFF_BASE_GDS),1111))
$(eval $(call handoff_rule,b,$(HANDOFF_B_ODB),$(HANDOFF_B_GDS),1111))
$(eval $(call handoff_rule,b1,$(HANDOFF_B1_ODB),$(HANDOFF_B1_GDS),1111))
$(eval $(call handoff_rule,fast,$(HANDOFF_FAST_ODB),$(HANDOFF_FAST_GDS),1000))
$(eval $(call handoff_rule,dense,$(HANDOFF_DENSE_ODB),$(HANDOFF_DENSE_GDS),1111))
$(eval $(call handoff_rule,2k,$(HANDOFF_2K_ODB),$(HANDOFF_2K_GDS),1111))
