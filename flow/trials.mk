# ============================================================================
# trials.mk: spare-cell placement trials
# ============================================================================

# ----------------------------------------------------------------------------
# One trial
# ----------------------------------------------------------------------------
# make spare-trial LEVEL=fast VARIANT=early DENSITY=0.605 [MARGIN=9]
# MARGIN sets SETUP_MARGIN for the clock tree and route stages. DETAILED=no
# stops after the measurement of the repaired global route.
VARIANT        ?= late
DENSITY        ?= 0.600
MARGIN         ?=
DETAILED       ?= yes
TRIAL_THREADS  ?= 4
TRIAL_ROOT     ?= build/trials

TRIAL_NAME      = $(LEVEL)_$(VARIANT)_$(DENSITY)$(if $(MARGIN),_setupmargin$(MARGIN))
TRIAL_DIR       = $(TRIAL_ROOT)/$(TRIAL_NAME)
TRIAL_SOURCE    = build/$(LEVEL_NAME)
TRIAL_STAGES    = floorplan pins scan pdn
TRIAL_MAKE      = $(MAKE) --no-print-directory LEVEL=$(LEVEL) BUILD_DIR=$(TRIAL_DIR) \
                  NETLIST=$(TRIAL_SOURCE)/synth/synth.v SPARE_PLACEMENT=$(VARIANT) PLACE_DENSITY=$(DENSITY) \
                  LAYOUT_THREADS=$(TRIAL_THREADS) $(if $(MARGIN),SETUP_MARGIN=$(MARGIN))
TRIAL_TIMING    = LAYOUT_THREADS=$(TRIAL_THREADS) $(PNR) $(PNR_LOG)

# The stages before placement must be the level's own. They are checked with
# a layout command that fails, so that a stage which make would run again
# stops the trial at once instead of being rebuilt. The stopped route leaves
# no stage database, so the detailed route runs the whole route stage again
# from the same clock tree.
spare-trial:
	@test -f $(TRIAL_SOURCE)/pdn/pdn.odb || { echo "trial $(TRIAL_NAME): no power grid in $(TRIAL_SOURCE)"; exit 1; }
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)
	cp -a $(addprefix $(TRIAL_SOURCE)/,$(TRIAL_STAGES)) $(TRIAL_DIR)/

	$(TRIAL_MAKE) PNR=false PNR_LOG= pdn > $(TRIAL_DIR)/make.log 2>&1 \
	  || { echo "trial $(TRIAL_NAME): make would rerun the stages before placement, see $(TRIAL_DIR)/make.log"; exit 1; }

	$(TRIAL_MAKE) place cts >> $(TRIAL_DIR)/make.log 2>&1 \
	  || { echo "trial $(TRIAL_NAME): placement or clock tree failed, see $(TRIAL_DIR)/make.log"; exit 1; }
	ROUTE_STOP=global $(TRIAL_MAKE) route >> $(TRIAL_DIR)/make.log 2>&1 \
	  || { echo "trial $(TRIAL_NAME): global route failed, see $(TRIAL_DIR)/make.log"; exit 1; }
	@test -f $(TRIAL_DIR)/route/global/global.odb || { echo "trial $(TRIAL_NAME): no global route database"; exit 1; }

	TRIAL_STAGE=place TRIAL_OUT=$(TRIAL_DIR)/measure_place.txt INPUT_DB=$(TRIAL_DIR)/place/place.odb \
	  $(TRIAL_TIMING) $(TRIAL_DIR)/measure_place.log $(FLOW_DIR)/trial_timing.tcl
	TRIAL_STAGE=global TRIAL_OUT=$(TRIAL_DIR)/measure_global.txt INPUT_DB=$(TRIAL_DIR)/route/global/global.odb \
	  TRIAL_SPEF_SLOW=$(TRIAL_DIR)/route/global/global_slow.spef \
	  TRIAL_SPEF_FAST=$(TRIAL_DIR)/route/global/global_fast.spef \
	  $(TRIAL_TIMING) $(TRIAL_DIR)/measure_global.log $(FLOW_DIR)/trial_timing.tcl
	rm -f $(TRIAL_DIR)/route/global/global_fast.spef $(TRIAL_DIR)/cts/cts.def

ifneq ($(DETAILED),no)
	ROUTE_STOP= $(TRIAL_MAKE) route > $(TRIAL_DIR)/make_route.log 2>&1 \
	  || { echo "trial $(TRIAL_NAME): detailed route failed, see $(TRIAL_DIR)/make_route.log"; exit 1; }
	TRIAL_STAGE=route TRIAL_OUT=$(TRIAL_DIR)/measure_route.txt INPUT_DB=$(TRIAL_DIR)/route/route.odb \
	  TRIAL_SPEF_SLOW=$(TRIAL_DIR)/route/route.spef TRIAL_SPEF_FAST=$(TRIAL_DIR)/route/route.spef \
	  $(TRIAL_TIMING) $(TRIAL_DIR)/measure_route.log $(FLOW_DIR)/trial_timing.tcl
	rm -f $(TRIAL_DIR)/route/route.def $(TRIAL_DIR)/route/route.spef
endif

# ----------------------------------------------------------------------------
# Matrix
# ----------------------------------------------------------------------------
# Names are LEVEL_VARIANT_DENSITY, with the setup margin as a fourth field.
# The margin runs stop at the global route.
TRIAL_JOBS      ?= 3
TRIAL_LEVELS     = base fast
TRIAL_VARIANTS   = late none early
TRIAL_DENSITIES  = 0.590 0.595 0.600 0.605 0.610 0.615
TRIAL_MARGINS    = 9 11
TRIAL_TABLE     ?= runs/spare_trials.csv

TRIAL_MATRIX     = $(foreach level,$(TRIAL_LEVELS),$(foreach variant,$(TRIAL_VARIANTS), \
                     $(foreach density,$(TRIAL_DENSITIES),$(level)_$(variant)_$(density)))) \
                   $(foreach level,$(TRIAL_LEVELS),$(foreach variant,late none, \
                     $(foreach margin,$(TRIAL_MARGINS),$(level)_$(variant)_0.600_$(margin))))

trial_field = $(word $(1),$(subst _, ,$(2)))

trial-run/%:
	$(MAKE) --no-print-directory spare-trial LEVEL=$(call trial_field,1,$*) VARIANT=$(call trial_field,2,$*) \
	  DENSITY=$(call trial_field,3,$*) $(if $(call trial_field,4,$*),MARGIN=$(call trial_field,4,$*) DETAILED=no)

spare-trials:
	$(MAKE) --no-print-directory -j$(TRIAL_JOBS) $(addprefix trial-run/,$(TRIAL_MATRIX))
	$(MAKE) --no-print-directory spare-trials-table

spare-trials-table:
	scripts/spare_trials --out $(TRIAL_TABLE) $(TRIAL_ROOT)

.PHONY: spare-trial spare-trials spare-trials-table

# ----------------------------------------------------------------------------
# Paths of the macro band
# ----------------------------------------------------------------------------
# make 2k-band-paths [BAND_STAGE=global] reads the allocation loop and the
# band's own families (flow/band_paths.tcl) on the placed database, or on
# the repaired global route that ROUTE_STOP=global leaves.
BAND_STAGE ?= place
BAND_DIR    = $(BUILD_DIR)/$(if $(filter place,$(BAND_STAGE)),place,route/global)
BAND_DB     = $(BAND_DIR)/$(if $(filter place,$(BAND_STAGE)),place,global).odb

band-paths:
	@test -f $(BAND_DB) || { echo "band-paths: no database $(BAND_DB)"; exit 1; }
	TRIAL_STAGE=$(BAND_STAGE) TRIAL_OUT=$(BAND_DIR)/band_paths.txt TRIAL_FAMILIES=$(FLOW_DIR)/band_paths.tcl \
	  INPUT_DB=$(BAND_DB) TRIAL_SPEF_SLOW=$(BAND_DIR)/global_slow.spef TRIAL_SPEF_FAST=$(BAND_DIR)/global_fast.spef \
	  $(TRIAL_TIMING) $(BAND_DIR)/band_paths.log $(FLOW_DIR)/trial_timing.tcl

.PHONY: band-paths
