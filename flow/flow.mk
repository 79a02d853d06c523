# ============================================================================
# flow.mk: layout stages of maluku_vtlb
# ============================================================================

FLOW_DIR  ?= flow
BUILD_DIR ?= build/maluku_vtlb

include $(FLOW_DIR)/config.mk
include tools/pnr.mk

export FLOW_HOME
export BUILD_DIR

STAGES = floorplan pins scan pdn place cts route finish

# ----------------------------------------------------------------------------
# Settings of each stage
# ----------------------------------------------------------------------------
# A stage depends on the values of its own settings, not on config.mk as a
# whole, so that a change made for routing restarts the flow at routing.
COMMON_SETTINGS    = DESIGN_NAME PLATFORM_DIR NETLIST SDC_FILE CORE_PERIOD_PS VT_LIST
floorplan_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN MACRO_ROWS_HALO CHANNEL_MAX_DENSITY \
                     MACRO_GAP DIE_AREA CORE_AREA DENSITY_REGIONS
pins_SETTINGS      = MACRO_ROWS_HALO
scan_SETTINGS      =
pdn_SETTINGS       = CORE_STRAP_PITCH TOP_STRAP_WIDTH TOP_STRAP_PITCH MACRO_ROWS_HALO
place_SETTINGS     = MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY TAP_DISTANCE MACRO_ROWS_HALO \
                     SYNC_FIRST_STAGE ECO_PADDING_SITES ECO_ROOM_PATTERNS DENSE_NET_PATTERNS DENSE_PADDING_SITES \
                     SPARE_PITCH SPARE_SLVT_REACH SPARE_TIE_CELL SPARE_CELLS SPARE_REGULAR SPARE_REGISTER SPARE_ALLOCATION \
                     SPARE_PADDING_SITES SPARE_PLACEMENT SPARE_ANCHOR_REACH SEARCH_REGION SEARCH_CELLS SEARCH_EXCLUDED
cts_SETTINGS       = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CLOCK_WIRE_LAYER \
                     CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_NDR CTS_TOOL_ARGS \
                     SRAM_CLOCK_BUFFER SRAM_CLOCK_LEAD SRAM_CLOCK_REACH SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_MARGIN SLEW_MARGIN \
                     ECO_PADDING_SITES ECO_ROOM_PATTERNS DENSE_NET_PATTERNS DENSE_PADDING_SITES SPARE_PADDING_SITES
route_SETTINGS     = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CLOCK_WIRE_LAYER \
                     ROUTE_ADJUSTMENTS ROUTE_ITERATIONS SETUP_MARGIN HOLD_MARGIN SRAM_HOLD_MARGIN SLEW_MARGIN \
                     ECO_PADDING_SITES ECO_ROOM_PATTERNS DENSE_NET_PATTERNS DENSE_PADDING_SITES SPARE_PADDING_SITES
finish_SETTINGS    = FILL_CELLS

# Settings of the 2,048-entry derivative alone, so that the other levels'
# settings files stay as they are
ifeq ($(LEVEL),2k)
floorplan_SETTINGS += TLB_MACRO WAY_GAP PARK_PLACEMENT
pdn_SETTINGS       += BAND_STRAP_WIDTH BAND_STRAP_PITCH
place_SETTINGS     += CHANNEL_REGION_CELLS CHANNEL_REGION_WIDTH CHANNEL_REGION_HEIGHT
endif

# The grade's setup repair at 1.0 ns removes a port buffer unless it is kept.
ifeq ($(LEVEL),fast)
cts_SETTINGS       += KEEP_PORT_BUFFERS
endif

# The file is written again only when a value has changed.
define settings_rule
$(BUILD_DIR)/$(1)/settings.txt: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $(foreach name,$(COMMON_SETTINGS) $($(1)_SETTINGS),'$(name)=$($(name))') > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# First placement of the early spares
# ----------------------------------------------------------------------------
# The place script runs once more ahead of the stage, up to the cluster
# points, and writes them here.
SPARE_FILES       = $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/spare_points.tcl
export SPARE_PLAN = $(BUILD_DIR)/place/first/clusters.txt

$(SPARE_PLAN): $(BUILD_DIR)/pdn/pdn.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/padding.tcl \
               $(FLOW_DIR)/regions.tcl $(SPARE_FILES) $(BUILD_DIR)/place/settings.txt
	@mkdir -p $(@D)
	rm -f $@
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD_DIR)/pdn/pdn.odb SPARE_PASS=first \
	  $(PNR) $(PNR_LOG) $(@D)/first.log $(FLOW_DIR)/place.tcl
	@test -f $@

# ----------------------------------------------------------------------------
# Stage rules
# ----------------------------------------------------------------------------
# Each stage reads the database of the stage before it and writes its own
# database, DEF and log into build/maluku_vtlb/<stage>/.
define stage_rule
$(call settings_rule,$(1))

$(BUILD_DIR)/$(1)/$(1).odb: $(FLOW_DIR)/$(1).tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/padding.tcl $(BUILD_DIR)/$(1)/settings.txt $(2)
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
$(eval $(call stage_rule,place,$(BUILD_DIR)/pdn/pdn.odb $(SPARE_FILES) $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/regions.tcl \
  $(if $(filter early,$(SPARE_PLACEMENT)),$(SPARE_PLAN)),$(BUILD_DIR)/pdn/pdn.odb))
$(eval $(call stage_rule,cts,$(BUILD_DIR)/place/place.odb $(FLOW_DIR)/views.tcl,$(BUILD_DIR)/place/place.odb))
$(eval $(call stage_rule,route,$(BUILD_DIR)/cts/cts.odb $(FLOW_DIR)/views.tcl,$(BUILD_DIR)/cts/cts.odb))
$(eval $(call stage_rule,finish,$(BUILD_DIR)/route/route.odb $(FLOW_DIR)/views.tcl,$(BUILD_DIR)/route/route.odb))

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

# A stage writes these beside its database. Each rule has a recipe, so that
# make reads their new dates once the stage has run.
$(BUILD_DIR)/place/place.def $(BUILD_DIR)/scan/scan.def: %.def: %.odb
	@test -f $@
$(BUILD_DIR)/cts/cts.def $(BUILD_DIR)/route/route.def $(BUILD_DIR)/finish/finish.def: %.def: %.odb
	@test -f $@
$(BUILD_DIR)/finish/finish.v: $(BUILD_DIR)/finish/finish.odb
	@test -f $@

# ----------------------------------------------------------------------------
# Stream, clock report and pictures
# ----------------------------------------------------------------------------
FINAL_DEF  = $(BUILD_DIR)/finish/finish.def
FINAL_GDS  = $(BUILD_DIR)/finish/finish.gds
CELL_LEFS  = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS   = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def $< --top $(DESIGN_NAME) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@

clock-skew: $(FINAL_DEF)
	scripts/clock_skew --def $< --sdc $(SDC_FILE) --platform $(PLATFORM_DIR) --tool "$(PNR)" \
	  --parasitics extraction --out $(BUILD_DIR)/clocks

# Worst hold slack at FF into SRAM input pins and elsewhere, in both modes
HOLD_DEF  ?= $(FINAL_DEF)
HOLD_DIR  ?= $(BUILD_DIR)/hold
HOLD_SPEF ?=

hold-split: $(HOLD_DEF)
	@status=0; \
	for mode in func shift; do \
	  scripts/hold_split --def $< --sdc constraints/$$mode.sdc --mode $$mode --platform $(PLATFORM_DIR) \
	    --tool "$(PNR)" $(if $(HOLD_SPEF),--spef $(HOLD_SPEF)) --out $(HOLD_DIR) || status=1; \
	done; \
	exit $$status

# The congestion map bins the guides that the routing stage's own global
# route left in its database.
PICTURE_SUFFIX = $(if $(filter fast dense 2k,$(LEVEL)),_$(LEVEL))
CONGESTION_DIR = $(BUILD_DIR)/congestion

route-pictures: $(FINAL_DEF) $(BUILD_DIR)/route/route.odb $(BUILD_DIR)/route/route.def
	scripts/layout_picture $(FINAL_DEF) doc/layout$(PICTURE_SUFFIX).png 600
	scripts/congestion_picture --odb $(BUILD_DIR)/route/route.odb --def $(BUILD_DIR)/route/route.def \
	  --tool "$(PNR) $(PNR_LOG) $(CONGESTION_DIR)/router.log" --config $(FLOW_DIR)/config.mk \
	  --platform $(PLATFORM_DIR) --work $(CONGESTION_DIR) --report $(CONGESTION_DIR)/congestion.rpt \
	  --regions '$(CONGESTION_REGIONS)' \
	  --out runs/congestion$(PICTURE_SUFFIX).png --width 600

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
SPARE_TABLE   ?= $(BUILD_DIR)/spares/spares.csv
SPARE_PICTURE ?= doc/spares$(PICTURE_SUFFIX).png

spare-map: $(FINAL_DEF) scripts/spare_map
	scripts/spare_map --def $< --platform $(PLATFORM_DIR) --title $(DESIGN_NAME)$(PICTURE_SUFFIX) \
	  --table $(SPARE_TABLE) --picture $(SPARE_PICTURE)

clean-layout:
	rm -rf $(addprefix $(BUILD_DIR)/,$(STAGES) ir congestion)

# ----------------------------------------------------------------------------
# Drop picture
# ----------------------------------------------------------------------------
# Drawn from the voltages of the sign-off run's own drop check
DROP_PICTURE ?= runs/drop$(PICTURE_SUFFIX).png

drop-picture: $(FINAL_DEF) scripts/drop_map
	scripts/drop_map --vdd $(SIGNOFF_OUT)/ir/VDD.voltage.csv --vss $(SIGNOFF_OUT)/ir/VSS.voltage.csv \
	  --def $(FINAL_DEF) --config $(SIGNOFF) --platform $(PLATFORM_DIR) --out $(DROP_PICTURE)

.PHONY: check-floorplan ir-estimate layout-picture clean-layout gds clock-skew hold-split route-pictures spare-map \
        drop-picture
