# ============================================================================
# synth.tcl: gatesyn synthesis of maluku_vtlb
# ============================================================================

# Words: OUTPUT_DIR SDC_FILE RTL_FILE...
set output_dir [file normalize [lindex $argv 0]]
set sdc_file   [lindex $argv 1]
set rtl_files  [lrange $argv 2 end]
set top        maluku_vtlb
file mkdir $output_dir/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the standard cells come
# first and the SRAM views, which are in ns and pF, last. LVT is the base
# flavour. RVT and SLVT cells may be mixed in.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/fakeram7_128x64.lib
read_liberty $nldm/fakeram_256x64.lib

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef/fakeram7_128x64.lef
read_lef $lef/fakeram_256x64.lef

# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop and the
# latches) are barred, so that every flop can be swapped for an SDFH cell
# after the floorplan. Scan flops and clock gates are placed by the RTL and
# the scan step only. The fractional drive strengths follow the platform,
# which bars them to ease routing.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQx4_*
    DFFASRHQNx1_*
    DHLx*
    DLLx*
    SDF*
    ICG*
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set_thread_count 4

# Registers keep their source names and polarity, so that sign-off's rtl
# check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers

# Hand-written priority loops and chains are rebuilt as trees. A free-slot
# search written as a loop otherwise mapped to a ripple chain that missed the
# core clock by 1.3 ns.
set_design_rules -same_polarity -rebuild {chains choices searches}

# Units stay as modules during mapping, so the flat netlist carries the unit
# of every cell in its name.
set_keep_hierarchy -all -across -min_size 200

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$rtl_files
link_design $top

# Keep every instantiated clock gate, also one whose enable is constant.
set clock_gates [get_cells -hierarchical *.u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $output_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist -flat -paths $output_dir/synth.v
write_register_record -flat $output_dir/registers.tsv
write_reference $output_dir/reference.v

report_results                  > $output_dir/reports/results.txt
report_estimate -path_count 4   > $output_dir/reports/estimate.txt
report_cell_usage -flat         > $output_dir/reports/cells.txt
report_checks -path_count 20 -as_given > $output_dir/reports/paths.txt
report_check_types              > $output_dir/reports/electrical.txt
report_self_check               > $output_dir/reports/self_check.txt

# ----------------------------------------------------------------------------
# Cells by unit and threshold voltage
# ----------------------------------------------------------------------------

# Counted on the written netlist, whose names carry the unit of every cell.
# A unit is the path down to the first instance named u_*. Cells outside any
# unit (glue of the top and port buffers) count under the top.
proc unit_of {name depth} {
    set path {}
    foreach level [split $name .] {
        lappend path $level
        if {[string match u_* $level] && [incr depth -1] == 0} {
            return [join $path .]
        }
    }
    return maluku_vtlb
}

array set master_area {}
array set flavour_cells {L 0 R 0 SL 0}
set macro_count 0
set units {}
set netlist [open $output_dir/synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+([A-Za-z0-9_]+) \\?(\S+) +\($} $line -> master name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        if {[string match fakeram* $master]} {
            incr macro_count
        }
        continue
    }
    if {![info exists master_area($master)]} {
        set master_area($master) [get_property [lindex [get_lib_cells */$master] 0] area]
    }
    incr flavour_cells($flavour)
    set is_flop [string match DFF* $master]
    foreach depth {1 2} {
        set unit [unit_of $name $depth]
        if {$depth == 2 && $unit eq [unit_of $name 1]} {
            continue
        }
        dict incr units "$depth $unit cells"
        dict incr units "$depth $unit flops" $is_flop
        dict set units "$depth $unit area" [expr {[dict exists $units "$depth $unit area"] ? \
            [dict get $units "$depth $unit area"] + $master_area($master) : $master_area($master)}]
    }
}
close $netlist

set summary [open $output_dir/reports/units.txt w]
set total_cells 0
set total_flops 0
set total_area  0.0
foreach depth {1 2} {
    puts $summary [format "%-44s %8s %8s %10s" [expr {$depth == 1 ? "unit" : "part of unit"}] cells flops area_um2]
    set names [lsort -unique [lmap key [dict keys $units "$depth *"] {lindex $key 1}]]
    foreach unit $names {
        set cells [dict get $units "$depth $unit cells"]
        set flops [dict get $units "$depth $unit flops"]
        set area  [dict get $units "$depth $unit area"]
        # Parts list only the larger blocks inside a unit, not its wrappers.
        if {$depth == 2 && ($cells < 100 || $unit eq "maluku_vtlb")} {
            continue
        }
        puts $summary [format "%-44s %8d %8d %10.1f" $unit $cells $flops $area]
        if {$depth == 1} {
            incr total_cells $cells
            incr total_flops $flops
            set total_area [expr {$total_area + $area}]
        }
    }
    if {$depth == 1} {
        puts $summary [format "%-44s %8d %8d %10.1f" total $total_cells $total_flops $total_area]
    }
    puts $summary ""
}
puts $summary [format "%-44s %8d" macros $macro_count]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    puts $summary [format "%-44s %8d %7.1f%%" $label $flavour_cells($flavour) \
        [expr {100.0 * $flavour_cells($flavour) / max(1, $total_cells)}]]
}
close $summary
