# ============================================================================
# shift.sdc: scan shift mode constraints
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold  8   [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Test mode: scan_en switches between shift (1: every flop takes its scan
# input and every clock gate is open) and capture (0: the functional paths),
# so it is timed as a port with its budget below and holds no constant. Both
# the scan paths and the functional paths are timed at the test clock.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views have a typical corner only, so they take a double derate.
# The 2,048-entry derivative has no fakeram7_128x64, which is then not read.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells -quiet */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells -quiet */fakeram7_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port gets 3000 ps in shift, counted from the mean clock arrival at
# the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

proc port_budget {edge budget ports} {
    set inputs  [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    set_input_delay  {*}$edge -max $budget $inputs
    set_input_delay  {*}$edge -min 0       $inputs
    set_output_delay {*}$edge -max $budget $outputs
    set_output_delay {*}$edge -min 0       $outputs
}

port_budget $core_edge     3000 {bat_* rel_* l2_req_* mmu_*}
port_budget $register_edge 3000 {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}

# scan_en reaches the scan flops and the clock gates of both clocks, so it has
# its budget against each of them.
set_input_delay {*}$core_edge     -max 3000 [get_ports scan_en]
set_input_delay {*}$core_edge     -min 0    [get_ports scan_en]
set_input_delay {*}$register_edge -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$register_edge -min 0    -add_delay [get_ports scan_en]

# Each budget is meant for the flops of its own clock. The two clocks stay
# asynchronous in shift, so at the other clock's flops scan_en crosses, and
# the crossing bound of func below would count the 3.0 ns budget into one
# core period. There it is bounded by one test clock period from the
# change, the same as the budget within its own clock, and hold is left to
# the false paths between the clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] \
  -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] \
  -to [get_clocks reg_clk]

# Chains 0 to 14 hold the clk flops and chain 15 the reg_clk flops.
set core_scan_ports {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_ports scan_in[$chain] scan_out[$chain]
}
port_budget $core_edge     3000 $core_scan_ports
port_budget $register_edge 3000 {scan_in[15] scan_out[15]}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset input gets a delay on the clock of its synchronizer so that
# check_setup sees it timed. The bound below replaces that delay for setup.
set_input_delay {*}$core_edge     0 [get_ports rst_n]
set_input_delay {*}$register_edge 0 [get_ports reg_rst_n]

# rst_n is asynchronous and reaches only the first stage of its synchronizer:
# bound the wire to one core period of func mode
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# rst_n: no hold check against an asynchronous source
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous and reaches only the first stage of its
# synchronizer: bound the wire to one core period of func mode
set_max_delay 1111 -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n: no hold check against an asynchronous source
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------------
# Register port crossing
# ----------------------------------------------------------------------------

# The two clocks stay asynchronous in shift. The functional crossing keeps
# the bound of func mode, and scan chains never cross between the clocks.

# request level, held address and write data into the core
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# reg_clk to clk: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# acknowledge level and held read data back to the register clock
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# clk to reg_clk: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
