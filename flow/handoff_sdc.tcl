# ============================================================================
# handoff_sdc.tcl: resolved constraints of one mode
# ============================================================================

source [file dirname [info script]]/views.tcl

set out  $::env(HANDOFF_DIR)
set file $out/${design}_$::env(HANDOFF_MODE).sdc

read_spef $out/$design.spef

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The SDC is read again once the tree counts, so that each port budget takes
# its reference pin from the routed clock arrivals. write_sdc keeps the
# resolved commands and none of the procedures that produced them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $file

# ----------------------------------------------------------------------------
# Driving cells by name alone
# ----------------------------------------------------------------------------
# Driving cells are written with the SS library's name, which a session at
# another corner does not have. The name is dropped so that the cell is found
# in whichever corner's libraries are loaded.
set handle [open $file]
set text [read $handle]
close $handle
set handle [open $file w]
puts -nonewline $handle [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $handle
