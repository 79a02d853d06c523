# ============================================================================
# band_paths.tcl: path families of the 256-set TLB band
# ============================================================================

# Sourced by trial_timing.tcl through TRIAL_FAMILIES.

set ways g_bank*.u_tlb_bank.g_way*.u_sram.u_macro

# Fill way
# The replacement bit of the fill's set is read through a 256:1 mux into
# the enables of the two ways.
family fill {u_tlb_replacement.g_bank*} [list $ways]

# Hit from way 0, whose read pins stand up to 84 um above the band's foot
family hit {g_bank*.u_tlb_bank.g_way\[0\].u_sram.u_macro} {}
family hit_way1 {g_bank*.u_tlb_bank.g_way\[1\].u_sram.u_macro} {}

# Crossbar into the banks' input flops, and straight into the SRAM inputs
family crossbar {u_bank_crossbar.*} {g_bank*.u_tlb_bank.look_*}
family crossbar_sram {u_bank_crossbar.*} [list $ways]

# Parked store's free maps into the write slot
family free_map {u_miss_handler.u_park.free_map*} {u_miss_handler.u_park.write_slot*}
