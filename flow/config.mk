# ============================================================================
# config.mk: layout settings of maluku_vtlb, by stage
# ============================================================================

export DESIGN_NAME         = maluku_vtlb
export PLATFORM            = asap7
export PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
export NETLIST            ?= $(BUILD_DIR)/synth/synth.v
export SDC_FILE           ?= constraints/func.sdc
export VT_LIST            ?= L R SL

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
# The 900 MHz levels by default. LEVEL = fast is the 1.0 GHz grade of the
# B-stepping function.
LEVEL                     ?= base

ifeq ($(LEVEL),fast)
export CORE_PERIOD_PS      = 1000
else
export CORE_PERIOD_PS      = 1111
endif

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION    = 53
export CORE_ASPECT_RATIO   = 1.4
export CORE_MARGIN         = 2.16
export MACRO_ROWS_HALO     = 1.08
export MACRO_GAP           = 0.48
ifeq ($(LEVEL),dense)
export CHANNEL_MAX_DENSITY = 60
export DENSITY_REGIONS     =
export SEARCH_REGION       =
export SEARCH_CELLS        = u_miss_handler.u_park.*
export SEARCH_EXCLUDED     = u_miss_handler.u_park.write_* u_miss_handler.u_park.read_* u_miss_handler.u_park.g_sram*
else ifeq ($(LEVEL),2k)
export CHANNEL_MAX_DENSITY = 60
export DENSITY_REGIONS     =
export SEARCH_REGION       =
export SEARCH_CELLS        =
export SEARCH_EXCLUDED     =
else
export CHANNEL_MAX_DENSITY = 45
export DENSITY_REGIONS     =
export SEARCH_REGION       =
export SEARCH_CELLS        =
export SEARCH_EXCLUDED     =
endif

# TLB SRAM master, the gap between a bank's two ways, and the parked pair
# either at the north-east corner facing across its channel (corner) or
# stacked at the east edge facing west (column). The 2,048-entry
# derivative's ways stand 2.16 um apart, a corridor that the rows' halos
# leave free for routing across the 84 um bank columns.
ifeq ($(LEVEL),2k)
export TLB_MACRO           = fakeram_256x64
export WAY_GAP             = 2.16
export PARK_PLACEMENT      = corner
else
export TLB_MACRO           = fakeram7_128x64
export WAY_GAP             = 0.48
export PARK_PLACEMENT      = corner
endif

# Outline at RTL freeze, kept by every level but the derivatives
# The dense derivative's outline was derived by the floorplan stage from
# CORE_UTILIZATION = 65 on its first netlist, and is kept from then on. The
# 2,048-entry derivative's was derived in the same way at 53 %.
ifeq ($(LEVEL),dense)
export CORE_UTILIZATION    = 65
export DIE_AREA            = 0 0 172.260 125.280
export CORE_AREA           = 2.160 2.970 170.100 123.120
else ifeq ($(LEVEL),2k)
export DIE_AREA            = 0 0 212.436 153.360
export CORE_AREA           = 2.160 2.430 210.276 151.200
else
export DIE_AREA            = 0 0 190.512 138.240
export CORE_AREA           = 2.160 3.240 188.352 136.080
endif

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export CORE_STRAP_PITCH    = 2.7
export TOP_STRAP_WIDTH     = 1.6
export TOP_STRAP_PITCH     = 8.0
export BUMP_PITCH          = 40
export BUMP_OFFSET         = 20
export BUMP_PAD            = 16
export SUPPLY_VOLTAGE      = 0.70
ifeq ($(LEVEL),2k)
export BAND_STRAP_WIDTH    = 0.96
export BAND_STRAP_PITCH    = 4.0
else
export BAND_STRAP_WIDTH    =
export BAND_STRAP_PITCH    =
endif
ifeq ($(LEVEL),fast)
export KEEP_PORT_BUFFERS   = 1
else
export KEEP_PORT_BUFFERS   = 0
endif
ifeq ($(LEVEL),fast)
export SRAM_128X64_POWER   = 0.00334
export SRAM_256X64_POWER   = 0.00556
else
export SRAM_128X64_POWER   = 0.003
export SRAM_256X64_POWER   = 0.005
endif

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
ifeq ($(LEVEL),dense)
export PLACE_DENSITY       = 0.70
else
export PLACE_DENSITY       = 0.60
endif
export TAP_DISTANCE        = 25
export SYNC_FIRST_STAGE    = *first_stage*
export ECO_PADDING_SITES   = 2
export ECO_ROOM_PATTERNS   = u_register_file* u_miss_handler.u_table.state* u_miss_handler.u_table.allocated_last*
export DENSE_NET_PATTERNS  = u_miss_handler.u_park.*
export DENSE_PADDING_SITES = 1

# Placement regions of each TLB bank's own logic and replacement bits,
# between its ways' read pins on the far side of its channel
# (flow/regions.tcl). BANK stands for the bank's number, and ? for a bracket
# of the instance name.
ifeq ($(LEVEL),2k)
export CHANNEL_REGION_CELLS  = g_bank?BANK?.u_tlb_bank.* u_tlb_replacement.g_bank?BANK?.*
export CHANNEL_REGION_WIDTH  = 12
export CHANNEL_REGION_HEIGHT = 44.16
else
export CHANNEL_REGION_CELLS =
export CHANNEL_REGION_WIDTH =
export CHANNEL_REGION_HEIGHT =
endif

# Spare cells, in clusters on a grid of SPARE_PITCH um and beside the ECO
# room. Clusters within SPARE_SLVT_REACH um of the miss table take SLVT
# cells. Each column gives a cell's count in a regular cluster, in one among
# the register file's access registers and in one beside the table's
# allocation. SPARE_PLACEMENT is late (after global placement), early (fixed
# at the points of a first placement, the netlist then placed around them)
# or none. Early clusters must stand within SPARE_ANCHOR_REACH um of their
# registers once the netlist is placed.
export SPARE_PLACEMENT     = late
export SPARE_ANCHOR_REACH  = 8
export SPARE_PITCH         = 25
export SPARE_SLVT_REACH    = 30
export SPARE_TIE_CELL      = TIELOx1_ASAP7_75t_R
export SPARE_PADDING_SITES = 4
export SPARE_CELLS         = INVx1 BUFx2 BUFx4 NAND2xp5 NOR2xp33 AND2x2 OR2x2 AO21x1 AO22x1 XOR2xp5 XNOR2xp5 SDFHx1
export SPARE_REGULAR       = 2     1     1     2        2        1      1     1      2      1       1        2
export SPARE_REGISTER      = 4     0     2     2        3        4      3     3      3      0       0        2
export SPARE_ALLOCATION    = 2     0     1     1        1        3      3     2      3      8       1        2

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export LAYOUT_THREADS      = 8
export MIN_CLOCK_LAYER     = M4
export CLOCK_WIRE_LAYER    = M5
export CLOCK_ROOT_BUFFER   = BUFx12f_ASAP7_75t_L
export CLOCK_BUFFERS       = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_MAX_SKEW      = 30
export CLOCK_MAX_SLEW      = 60
export CLOCK_NDR           = root_only
export SRAM_CLOCK_BUFFER   = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_LEAD     = 30
# Way 0's clock pin stands at the top of an 84 um bank column, out of 60 um
# reach of any leaf on some placements of the 2,048-entry derivative.
ifeq ($(LEVEL),2k)
export SRAM_CLOCK_REACH    = 80
else
export SRAM_CLOCK_REACH    = 60
endif

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
export SETUP_MARGIN        = 10
export HOLD_MARGIN         = 10
# Paths into the SRAMs' input pins, repaired on global routes: 20 ps at
# sign-off's FF corner, and up to 8 ps went from global to detailed routes
export SRAM_HOLD_MARGIN    = 40
export SLEW_MARGIN         = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export ROUTE_ADJUSTMENTS   = M2-M7 0.20
export ROUTE_ITERATIONS    = 100

# Hot spots of the global route, reported by the congestion map: under the
# parked pair, at the mouth of bank 2's channel, and over the l2_req pins.
# On the 2,048-entry derivative the pocket under the pair runs down to the
# band's foot, and each bank channel has its own mouth.
ifeq ($(LEVEL),2k)
export CONGESTION_REGIONS  = parked_pair 155.45 65.04 210.28 109.20 bank0_mouth 18.88 55.04 40.26 65.04 \
                             bank12_mouth 56.98 55.04 99.75 65.04 bank3_mouth 116.47 55.04 137.86 65.04 \
                             l2_req_pins 72.09 2.43 165.80 15.00
else ifeq ($(LEVEL),dense)
export CONGESTION_REGIONS  = parked_pair 123.27 41.12 170.10 81.12 bank2_mouth 62.38 69.44 75.78 79.44 \
                             l2_req_pins 58.60 2.97 134.20 15.00
else
export CONGESTION_REGIONS  = parked_pair 137.85 54.08 188.35 94.08 bank2_mouth 69.71 82.40 86.79 92.40 \
                             l2_req_pins 64.70 3.24 148.50 15.00
endif

# ----------------------------------------------------------------------------
# Fill and stream
# ----------------------------------------------------------------------------
export FILL_CELLS          = $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export GDS_ALLOW_EMPTY     = fakeram.*
