# ============================================================================
# flow.mk: floorplan and placement stages of maluku_vtlb
# ============================================================================

FLOW_DIR  ?= flow
BUILD_DIR ?= build/maluku_vtlb

include $(FLOW_DIR)/config.mk
include tools/pnr.mk

export FLOW_HOME
export BUILD_DIR

STAGES = floorplan pins scan pdn place

# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------
# Each stage reads the database of the stage before it and writes its own
# database, DEF and log into build/maluku_vtlb/<stage>/.
define stage_rule
$(BUILD_DIR)/$(1)/$(1).odb: $(FLOW_DIR)/$(1).tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/config.mk $(2)
	@mkdir -p $(BUILD_DIR)/$(1)
	STAGE_DIR=$(BUILD_DIR)/$(1) INPUT_DB=$(3) \
	  $(PNR) $(PNR_LOG) $(BUILD_DIR)/$(1)/$(1).log $(FLOW_DIR)/$(1).tcl

$(1): $(BUILD_DIR)/$(1)/$(1).odb
.PHONY: $(1)
endef

$(eval $(call stage_rule,floorplan,$(NETLIST) $(SDC_FILE),))
$(eval $(call stage_rule,pins,$(BUILD_DIR)/floorplan/floorplan.odb $(FLOW_DIR)/pin_order.txt,$(BUILD_DIR)/floorplan/floorplan.odb))
$(eval $(call stage_rule,scan,$(BUILD_DIR)/pins/pins.odb,$(BUILD_DIR)/pins/pins.odb))
$(eval $(call stage_rule,pdn,$(BUILD_DIR)/scan/scan.odb,$(BUILD_DIR)/scan/scan.odb))
$(eval $(call stage_rule,place,$(BUILD_DIR)/pdn/pdn.odb $(FLOW_DIR)/scan_stitch.tcl,$(BUILD_DIR)/pdn/pdn.odb))

# ----------------------------------------------------------------------------
# Checks, drop estimate and picture
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD_DIR)/place/place.def
	python3 scripts/check_floorplan.py --def $< --floorplan $(BUILD_DIR)/scan/scan.def \
	  --config $(FLOW_DIR)/config.mk --pin-order $(FLOW_DIR)/pin_order.txt --platform $(PLATFORM_DIR)

ir-estimate: $(BUILD_DIR)/place/place.def
	scripts/ir_estimate --def $< --sdc $(SDC_FILE) --config $(FLOW_DIR)/config.mk \
	  --platform $(PLATFORM_DIR) --tool "$(PNR)" --out $(BUILD_DIR)/ir

layout-picture: $(BUILD_DIR)/place/place.def
	scripts/layout_picture $< $(BUILD_DIR)/place/place.png

$(BUILD_DIR)/place/place.def $(BUILD_DIR)/scan/scan.def: %.def: %.odb

clean-layout:
	rm -rf $(addprefix $(BUILD_DIR)/,$(STAGES) ir)

.PHONY: check-floorplan ir-estimate layout-picture clean-layout
