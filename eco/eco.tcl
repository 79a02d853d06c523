# ============================================================================
# eco.tcl: B stepping reserve register on the routed base layout
# ============================================================================

source flow/views.tcl

set block   [ord::get_db_block]
set reports $::env(STAGE_DIR)
set units   [$block getDefUnits]
file mkdir $reports
foreach file {drc.rpt drc_route.rpt antenna.rpt eco_paths.rpt limits.rpt limits_scan_enable.rpt} {
  file delete $reports/$file
}

# ----------------------------------------------------------------------------
# Timing before
# ----------------------------------------------------------------------------
read_spef $::env(BASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_corners before

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------
# Only names that the RTL gives are looked up: registers, ports and the
# masters of the kit. Every other cell and net is reached from them through
# the connectivity, because the names that synthesis, the clock tree and
# repair generate change with each build of the base.
#
# Synthesis appends the kind of the mapped flop after a dollar sign and the
# database may escape brackets, so both are dropped from a register's key.
proc register_key {name} {
  return [regsub {\$.*$} [string map {\\ {}} $name] {}]
}

proc find_register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "eco: anchor $name is missing, the base layout has no register of that name"
  }
  set insts [dict get $registers $name]
  if {[llength $insts] != 1} {
    error "eco: anchor $name names [llength $insts] registers"
  }
  return [lindex $insts 0]
}

proc find_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: anchor port $name is missing"
  }
  return $bterm
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is open"
  }
  return $net
}

# SDFH has QN only, so a register's output net carries its complement.
proc register_output {name} {
  return [pin_net [find_register $name] QN]
}

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# The incremental route session opens ahead of the first edit, so that it
# sees every net the edits touch.
global_route -start_incremental

set start_places [dict create]
set registers    [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  dict set start_places $name [list {*}[$inst getLocation] $master]
  if {[regexp {^(SDF|DFF)} $master]} {
    dict lappend registers [register_key $name] $inst
  }
}
puts "eco: [dict size $registers] registers indexed by RTL name"

find_port clk
find_port scan_en

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# A net and the nets that buffers repeat it on
proc copies {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        lappend found [pin_net $inst Y]
      }
    }
  }
  return $found
}

# Input pins of a net and its copies, the buffers left out
proc loads_of {net} {
  set loads {}
  foreach copy [copies $net] {
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal] && ![is_repeater [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Clock port behind a net, through clock gates, buffers and inverters
proc clock_port {net} {
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $driver CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $driver A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [pin_net $driver A]
    } else {
      return ""
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] $inversions]
}

# A leaf carries the ungated clk when buffers and an even number of
# inverters alone lead back to the port.
proc ungated {net} {
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [pin_net $driver A]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk" && $inversions % 2 == 0}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from scan_in[i] through buffers and inverters to
# the next scan input, and must end on scan_out[i].
proc scan_next {net} {
  set flops   {}
  set ports   {}
  set pending [list $net]
  set seen    [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend flops $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend pending [pin_net $inst Y]
      }
    }
  }
  return [list $flops $ports]
}

proc scan_chains {} {
  set block  [ord::get_db_block]
  set chains {}
  set used   [dict create]
  find_port "scan_in\[0\]"
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set scan_out "scan_out\[$index\]"
    find_port $scan_out
    set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {1} {
      lassign [scan_next $net] next ports
      if {[llength $next] > 1} {
        error "eco: chain $index forks into [llength $next] scan inputs at [$net getName]"
      }
      if {[llength $next] == 0} {
        if {$scan_out ni $ports} {
          error "eco: chain $index stops after [llength $flops] flops short of $scan_out"
        }
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $used $flop]} {
        error "eco: chain $index runs into [$flop getName] a second time"
      }
      dict set used $flop 1
      lappend flops $flop
      set net [pin_net $flop QN]
    }
    lappend chains $flops
  }
  return $chains
}

# Lengths of the chains of clk flops, and their spread
proc core_chain_lengths {chains} {
  set lengths [dict create]
  set index 0
  foreach flops $chains {
    if {[llength $flops] && [lindex [clock_port [pin_net [lindex $flops 0] CLK]] 0] eq "clk"} {
      dict set lengths $index [llength $flops]
    }
    incr index
  }
  if {[dict size $lengths] == 0} {
    error "eco: no scan chain holds clk flops"
  }
  set values [dict values $lengths]
  set shortest [tcl::mathfunc::min {*}$values]
  set longest  [tcl::mathfunc::max {*}$values]
  return [list $lengths $shortest $longest [expr {double($longest - $shortest) / $shortest}]]
}

set chains_before [scan_chains]
lassign [core_chain_lengths $chains_before] lengths_before shortest longest spread
puts [format "eco: %d scan chains, %d of clk flops, %d to %d flops (%.2f %% apart)" \
  [llength $chains_before] [dict size $lengths_before] $shortest $longest [expr {100 * $spread}]]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Every site holds a cell, so each new cell takes the place of fillers next
# to its target. A run of fillers that the cell covers exactly is preferred,
# so that few new fillers are needed. No placed cell moves.
set filler_rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend filler_rows $y [list $x [$master getWidth] $inst]
}
dict for {y fillers} $filler_rows {
  dict set filler_rows $y [lsort -integer -index 0 $fillers]
}
set row_orient [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc find_room {width target_x target_y} {
  global filler_rows row_height
  set best ""
  foreach reach {4 10 25 60} {
    set reach_dbu [expr {$reach * [[ord::get_db_block] getDefUnits]}]
    dict for {y fillers} $filler_rows {
      if {abs($y + $row_height / 2 - $target_y) > $reach_dbu} {
        continue
      }
      set count [llength $fillers]
      for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $fillers $first] start
        set end $start
        set last $first
        while {$last < $count && $end - $start < $width} {
          lassign [lindex $fillers $last] fx fw
          if {$fx != $end} {
            break
          }
          set end [expr {$fx + $fw}]
          incr last
        }
        if {$end - $start < $width} {
          continue
        }
        set cost [expr {abs($start + $width / 2 - $target_x) + abs($y + $row_height / 2 - $target_y)}]
        if {$end - $start > $width} {
          incr cost [expr {$row_height / 2}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $y $first $last $start]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 end]
    }
  }
  error "eco: no free run of [expr {double($width) / [[ord::get_db_block] getDefUnits]}] um near $target_x $target_y"
}

set added_insts {}

proc place_near {inst target_x target_y} {
  global filler_rows row_orient
  set width [[$inst getMaster] getWidth]
  lassign [find_room $width $target_x $target_y] y first last start
  set fillers [dict get $filler_rows $y]
  foreach filler [lrange $fillers $first [expr {$last - 1}]] {
    odb::dbInst_destroy [lindex $filler 2]
  }
  dict set filler_rows $y [lreplace $fillers $first [expr {$last - 1}]]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $start $y
  $inst setPlacementStatus PLACED
}

proc add_cell {name master_name target connections} {
  global added_insts
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  place_near $inst {*}$target
  lappend added_insts $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# ----------------------------------------------------------------------------
# Allocation condition in the miss table
# ----------------------------------------------------------------------------
# The allocation test reads the registered free count from bit 1 up, and the
# append test reads bit 0 as well. Among the cells that read the head's valid
# flop, the allocation gate is the one whose inputs come, within a few
# levels, from free_count[1] and never from free_count[0]. Its output is high
# when a valid head may not allocate, whatever other terms synthesis has
# merged into it. A load that also reads free_count[0] forms the append test
# and stays on it. The others take the new net, which is also high below the
# reserve. Buffers that repair may have put on any of these nets are looked
# through.
set free_low {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend free_low [register_output "u_miss_handler.u_park.free_count\[$bit\]"]
}
set head_empty [register_output u_miss_handler.u_queue.head_valid]

# Nets in the fan-in of an instance, down to registers or the depth given
proc fanin_nets {inst depth} {
  set nets {}
  set front [list $inst]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {$net in $nets} {
          continue
        }
        lappend nets $net
        set driver [driver_of $net]
        if {$driver ne "" && ![[$driver getMaster] isSequential]} {
          lappend next $driver
        }
      }
    }
    set front $next
  }
  return $nets
}

proc shares_net {first second} {
  foreach net $first {
    if {$net in $second} {
      return 1
    }
  }
  return 0
}

set count_low_0 [copies [lindex $free_low 0]]
set count_low_1 [copies [lindex $free_low 1]]
set slot_gates {}
foreach iterm [loads_of $head_empty] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] || $inst in $slot_gates} {
    continue
  }
  set fanin [fanin_nets $inst 3]
  if {[shares_net $count_low_1 $fanin] && ![shares_net $count_low_0 $fanin]} {
    lappend slot_gates $inst
  }
}
if {[llength $slot_gates] != 1} {
  error "eco: [llength $slot_gates] cells read head_valid and free_count\[1\] but not free_count\[0\], one expected"
}
set slot_gate [lindex $slot_gates 0]
set slot_net  [[$slot_gate getFirstOutput] getNet]

set append_tests {}
set slot_loads   {}
foreach iterm [loads_of $slot_net] {
  set append_test 0
  foreach input [[$iterm getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] in $count_low_0} {
      set append_test 1
    }
  }
  if {$append_test} {
    lappend append_tests [$iterm getInst]
  } else {
    lappend slot_loads $iterm
  }
}
if {[llength $append_tests] > 1 || [llength $slot_loads] == 0} {
  error "eco: the allocation net [$slot_net getName] has [llength $append_tests] append tests and\
    [llength $slot_loads] other loads, at most one and at least one expected"
}
puts "eco: allocation net [$slot_net getName] from [$slot_gate getName] ([[$slot_gate getMaster] getName]),\
  [llength $slot_loads] loads moved"

set table_target [centroid [concat [list [driver_of [lindex $free_low 0]] [driver_of [lindex $free_low 9]]] \
  [lmap iterm $slot_loads {$iterm getInst}]]]

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# The reset leaves the second synchronizer stage inverted, as QN. Its buffer
# tree is followed with polarity, and each new gate takes the nearest copy.
set reset_copies {}
set pending_nets [list [list [register_output u_core_reset.u_sync.second_stage] 1]]
while {[llength $pending_nets]} {
  set pending_nets [lassign $pending_nets entry]
  lassign $entry net polarity
  lappend reset_copies [list $net $polarity]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [pin_net $inst Y]
    set next [expr {[string match INV* [[$inst getMaster] getName]] ? !$polarity : $polarity}]
    lappend pending_nets [list $output $next]
  }
}

proc nearest_reset {target_x target_y} {
  global reset_copies
  set best ""
  foreach entry $reset_copies {
    lassign $entry net polarity
    if {!$polarity} {
      continue
    }
    lassign [center [driver_of $net]] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Register file decode
# ----------------------------------------------------------------------------
set address_low {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address_low [register_output "u_register_file.access_addr\[$bit\]"]
}
set write_low   [register_output u_register_file.access_we]
set pending_low [register_output u_register_file.pending]

set read_flops {}
set data_flops {}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend read_flops [find_register "u_register_file.ack_rdata\[$bit\]"]
  lappend data_flops [find_register "u_register_file.access_wdata\[$bit\]"]
}
set decode_target [centroid [lmap net [concat $address_low [list $write_low $pending_low]] {driver_of $net}]]
set read_target   [centroid $read_flops]

set nets [dict create]
foreach name {address_low_a address_low_b address_low_c address_low_d address_bit3 reserve_address
              pending write reserve_load reserve_load_far not_reset_read reserve_read} {
  dict set nets $name [add_net "u_register_file.eco_$name"]
}
proc net {name} {
  global nets
  return [dict get $nets $name]
}

set prefix u_register_file.eco
add_cell ${prefix}_gate_address_low_a AND4x1_ASAP7_75t_R $decode_target [list \
  A [lindex $address_low 0] B [lindex $address_low 1] C [lindex $address_low 2] D [lindex $address_low 4] Y [net address_low_a]]
add_cell ${prefix}_gate_address_low_b AND4x1_ASAP7_75t_R $decode_target [list \
  A [lindex $address_low 5] B [lindex $address_low 6] C [lindex $address_low 7] D [lindex $address_low 8] Y [net address_low_b]]
add_cell ${prefix}_gate_address_low_c AND4x1_ASAP7_75t_R $decode_target [list \
  A [lindex $address_low 9] B [lindex $address_low 10] C [lindex $address_low 11] D [lindex $address_low 12] Y [net address_low_c]]
add_cell ${prefix}_gate_address_low_d AND3x1_ASAP7_75t_R $decode_target [list \
  A [lindex $address_low 13] B [lindex $address_low 14] C [lindex $address_low 15] Y [net address_low_d]]
add_cell ${prefix}_gate_address_bit3 INVx1_ASAP7_75t_R $decode_target [list \
  A [lindex $address_low 3] Y [net address_bit3]]
add_cell ${prefix}_gate_reserve_address AND5x1_ASAP7_75t_R $decode_target [list \
  A [net address_low_a] B [net address_low_b] C [net address_low_c] D [net address_low_d] E [net address_bit3] \
  Y [net reserve_address]]
add_cell ${prefix}_gate_pending INVx1_ASAP7_75t_R $decode_target [list A $pending_low Y [net pending]]
add_cell ${prefix}_gate_write INVx1_ASAP7_75t_R $decode_target [list A $write_low Y [net write]]
add_cell ${prefix}_gate_reserve_load AND3x1_ASAP7_75t_R $decode_target [list \
  A [net reserve_address] B [net pending] C [net write] Y [net reserve_load]]
add_cell ${prefix}_gate_reserve_load_driver BUFx4_ASAP7_75t_R $decode_target [list \
  A [net reserve_load] Y [net reserve_load_far]]

add_cell ${prefix}_gate_not_reset_read INVx1_ASAP7_75t_R $read_target [list \
  A [nearest_reset {*}$read_target] Y [net not_reset_read]]
add_cell ${prefix}_gate_reserve_read AND4x1_ASAP7_75t_R $read_target [list \
  A [net reserve_address] B [net pending] C $write_low D [net not_reset_read] Y [net reserve_read]]

# ----------------------------------------------------------------------------
# Reserve register beside the miss table
# ----------------------------------------------------------------------------
# Each flop holds the reserve bit and drives its complement. Written data
# leaves the register file as the access copies' QN, buffered for the long
# run across the core.
set reserve_low   {}
set reserve_flops {}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend reserve_low [add_net "u_register_file.eco_park_reserve_low\[$bit\]"]
}
foreach name {reserve_load_low not_reset_table} {
  dict set nets $name [add_net "u_register_file.eco_$name"]
}
add_cell ${prefix}_gate_reserve_load_low INVx1_ASAP7_75t_R $table_target [list \
  A [net reserve_load_far] Y [net reserve_load_low]]
set table_reset [nearest_reset {*}$table_target]
add_cell ${prefix}_gate_not_reset_table INVx1_ASAP7_75t_R $table_target [list A $table_reset Y [net not_reset_table]]

# The candidate leaves are the clock nets of the base's flops. The nearest
# leaf driver that carries the ungated clk takes the new flops.
set leaves [dict create]
dict for {name insts} $registers {
  foreach inst $insts {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict set leaves $net 1
    }
  }
}
lassign $table_target target_x target_y
set clock_leaf ""
foreach net [dict keys $leaves] {
  set driver [driver_of $net]
  if {[llength [$net getBTerms]] > 0 || $driver eq "" || ![is_repeater $driver] || ![ungated $net]} {
    continue
  }
  lassign [center $driver] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$clock_leaf eq "" || $distance < $leaf_distance} {
    set clock_leaf $net
    set leaf_distance $distance
  }
}
if {$clock_leaf eq ""} {
  error "eco: no clock leaf carries the ungated clk"
}
puts [format "eco: clock leaf %s, driver %.1f um from the register" [$clock_leaf getName] \
  [expr {double($leaf_distance) / $units}]]

# The new flops go into the chain between two flops of that leaf, ahead of
# the later one, and take its scan enable. A link with a hold buffer in it
# is passed by.
set chain_next ""
foreach iterm [$clock_leaf getITerms] {
  set inst [$iterm getInst]
  if {![string match SDF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  set previous [driver_of [pin_net $inst SI]]
  if {$previous eq "" || ![string match SDF* [[$previous getMaster] getName]]} {
    continue
  }
  if {[[$previous findITerm CLK] getNet] ne $clock_leaf} {
    continue
  }
  lassign [center $inst] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$chain_next eq "" || $distance < $chain_distance} {
    set chain_next $inst
    set chain_distance $distance
  }
}
if {$chain_next eq ""} {
  error "eco: no chain link joins two flops of [$clock_leaf getName]"
}
set scan_input  [pin_net $chain_next SI]
set scan_enable [pin_net $chain_next SE]
puts "eco: flops enter the chain ahead of [$chain_next getName]"

for {set bit 0} {$bit < 9} {incr bit} {
  set reset_high [expr {$bit == 5}]
  set select_low [add_net "u_register_file.eco_reserve_select_low\[$bit\]"]
  set next_value [add_net "u_register_file.eco_reserve_next\[$bit\]"]
  set data_far   [add_net "u_register_file.eco_reserve_data_low\[$bit\]"]

  set data_flop [lindex $data_flops $bit]
  add_cell ${prefix}_gate_reserve_data_driver_$bit BUFx4_ASAP7_75t_R [center $data_flop] [list \
    A [pin_net $data_flop QN] Y $data_far]

  add_cell ${prefix}_gate_reserve_select_$bit AO22x1_ASAP7_75t_R $table_target [list \
    A1 [net reserve_load_far] A2 $data_far B1 [net reserve_load_low] B2 [lindex $reserve_low $bit] Y $select_low]
  if {$reset_high} {
    add_cell ${prefix}_gate_reserve_reset_$bit NAND2x1_ASAP7_75t_R $table_target [list \
      A [net not_reset_table] B $select_low Y $next_value]
  } else {
    add_cell ${prefix}_gate_reserve_reset_$bit NOR2x1_ASAP7_75t_R $table_target [list \
      A $table_reset B $select_low Y $next_value]
  }

  # Named as synthesis of the patched RTL names the register
  set kind [expr {$reset_high ? "PP1P" : "PP0P"}]
  set flop [add_cell "u_register_file.park_reserve\\\[$bit\\\]\$_SDFFE_${kind}_" SDFHx1_ASAP7_75t_SL $table_target [list \
    CLK $clock_leaf D $next_value QN [lindex $reserve_low $bit] SE $scan_enable SI $scan_input]]
  lappend reserve_flops $flop
  set scan_input [lindex $reserve_low $bit]
}
[$chain_next findITerm SI] disconnect
[$chain_next findITerm SI] connect $scan_input

# ----------------------------------------------------------------------------
# Read-back into the read-data hold
# ----------------------------------------------------------------------------
# 0x0008 reads zero in the base, so the reserve is ORed into each hold
# flop's next value under a read of that address.
for {set bit 0} {$bit < 9} {incr bit} {
  set flop     [lindex $read_flops $bit]
  set old_next [pin_net $flop D]
  set new_next [add_net "u_register_file.eco_read_next\[$bit\]"]
  set value    [add_net "u_register_file.eco_reserve_read_value\[$bit\]"]
  add_cell ${prefix}_gate_reserve_read_driver_$bit INVx3_ASAP7_75t_R [center [lindex $reserve_flops $bit]] [list \
    A [lindex $reserve_low $bit] Y $value]
  [$flop findITerm D] disconnect
  add_cell ${prefix}_gate_read_next_$bit AO21x1_ASAP7_75t_R [center $flop] [list \
    A1 [net reserve_read] A2 $value B $old_next Y $new_next]
  [$flop findITerm D] connect $new_next
}

# ----------------------------------------------------------------------------
# Reserve compare
# ----------------------------------------------------------------------------
# free_count < park_reserve is built from the complements that both registers
# drive, as a tree of less and not-greater terms (4 levels of AO21 on 9 bits).
# It sits on the allocation loop, so its cells and the flops are SLVT.
set less     {}
set not_more {}
set prefix u_miss_handler.u_table.eco
for {set bit 0} {$bit < 9} {incr bit} {
  set reserve_bit [add_net "${prefix}_reserve\[$bit\]"]
  add_cell ${prefix}_gate_reserve_$bit INVx1_ASAP7_75t_SL $table_target [list \
    A [lindex $reserve_low $bit] Y $reserve_bit]
  set net [add_net "${prefix}_less_$bit"]
  add_cell ${prefix}_gate_less_$bit AND2x2_ASAP7_75t_SL $table_target [list \
    A [lindex $free_low $bit] B $reserve_bit Y $net]
  lappend less $net
  if {$bit > 0} {
    set net [add_net "${prefix}_not_more_$bit"]
    add_cell ${prefix}_gate_not_more_$bit OR2x2_ASAP7_75t_SL $table_target [list \
      A [lindex $free_low $bit] B $reserve_bit Y $net]
    lappend not_more $net
  } else {
    lappend not_more ""
  }
}

# One AO21 for each term: high | not_more_high & low.
proc join_terms {name high_not_more low high} {
  global table_target
  set net [add_net u_miss_handler.u_table.eco_$name]
  add_cell u_miss_handler.u_table.eco_gate_$name AO21x1_ASAP7_75t_SL $table_target [list \
    A1 $high_not_more A2 $low B $high Y $net]
  return $net
}

set less_87     [join_terms less_87     [lindex $not_more 8] [lindex $less 7]     [lindex $less 8]]
set not_more_87 [join_terms not_more_87 [lindex $not_more 8] [lindex $not_more 7] [lindex $less 8]]
set less_65     [join_terms less_65     [lindex $not_more 6] [lindex $less 5]     [lindex $less 6]]
set not_more_65 [join_terms not_more_65 [lindex $not_more 6] [lindex $not_more 5] [lindex $less 6]]
set less_43     [join_terms less_43     [lindex $not_more 4] [lindex $less 3]     [lindex $less 4]]
set not_more_43 [join_terms not_more_43 [lindex $not_more 4] [lindex $not_more 3] [lindex $less 4]]
set less_21     [join_terms less_21     [lindex $not_more 2] [lindex $less 1]     [lindex $less 2]]
set not_more_21 [join_terms not_more_21 [lindex $not_more 2] [lindex $not_more 1] [lindex $less 2]]
set less_85     [join_terms less_85     $not_more_87 $less_65 $less_87]
set not_more_85 [join_terms not_more_85 $not_more_87 $not_more_65 $less_87]
set less_20     [join_terms less_20     $not_more_21 [lindex $less 0] $less_21]
set less_40     [join_terms less_40     $not_more_43 $less_20 $less_43]
set less_80     [join_terms less_80     $not_more_85 $less_40 $less_85]

# free_count[9] alone meets any reserve.
set held [add_net ${prefix}_allocation_held]
add_cell ${prefix}_gate_allocation_held AO21x1_ASAP7_75t_SL [center [[lindex $slot_loads 0] getInst]] [list \
  A1 [lindex $free_low 9] A2 $less_80 B $slot_net Y $held]
foreach iterm $slot_loads {
  $iterm disconnect
  $iterm connect $held
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# Every net with a pin added or moved loses its wires and is routed again
# from the incremental global route. The rest keep their wires.
proc nets_of {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc route_changes {nets} {
  global reports
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets routed again"
  global_route -end_incremental -verbose
  detailed_route \
    -bottom_routing_layer M1 \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $reports/drc_route.rpt \
    -verbose              1
}

global_connect
set touched [nets_of $added_insts]
foreach iterm [concat $slot_loads [list [$chain_next findITerm SI]] [lmap flop $read_flops {$flop findITerm D}]] {
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
}
route_changes $touched

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Repair runs on extracted wires at both corners and aims at no margin, so
# only ends that the change made miss get cells. Paths into the SRAMs keep
# what the base's flow gave them (SRAM_HOLD_MARGIN), which make hold-split
# reads on the result. Its new cells take filler
# sites like the others, and a resized cell whose width changed moves to a
# free run beside it.
proc extracted_timing {name} {
  global platform reports
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/$name.spef
  read_spef $reports/$name.spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  report_corners $name
}

extracted_timing routed

global_route -start_incremental
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves

# Cells are listed first and placed after, since each placement removes
# fillers that the list of instances would still hold.
set repaired {}
set to_place {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend to_place $inst
    lappend repaired $inst
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    set before [[ord::get_db] findMaster [dict get $masters_before $name]]
    if {[$before getWidth] != [[$inst getMaster] getWidth]} {
      lappend to_place $inst
    }
    lappend repaired $inst
  }
}
foreach inst $to_place {
  lassign [center $inst] x y
  place_near $inst $x $y
}
puts "eco: repair added or resized [llength $repaired] cells"
if {[llength $repaired] > 0} {
  global_connect
  route_changes [nets_of $repaired]
} else {
  global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
# Sign-off counts added and moved cells without fill against its limit.
set eco_limit 300
set problems  {}

set added   {}
set fill    0
set moved   {}
set resized {}
set seen    [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $start_places $name]} {
    lappend added $name
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr fill
    }
    continue
  }
  lassign [dict get $start_places $name] x y master
  lassign [$inst getLocation] now_x now_y
  if {$x != $now_x || $y != $now_y} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed 0
set removed_fill 0
dict for {name place} $start_places {
  if {![dict exists $seen $name]} {
    incr removed
    if {[string match FILLER* [lindex $place 2]]} {
      incr removed_fill
    }
  }
}
set logic_added [expr {[llength $added] - $fill}]
puts [format "eco: instances added %d (logic %d, fill %d), moved %d, resized %d, removed %d (fill %d)" \
  [llength $added] $logic_added $fill [llength $moved] [llength $resized] $removed $removed_fill]
puts [format "eco: logic added or moved %d of at most %d, %d with fill" \
  [expr {$logic_added + [llength $moved]}] $eco_limit [expr {[llength $added] + [llength $moved]}]]
foreach name $moved {
  puts "eco: moved $name"
}
foreach name $resized {
  puts "eco: resized $name"
}
if {$logic_added + [llength $moved] > $eco_limit} {
  lappend problems "[expr {$logic_added + [llength $moved]}] cells added or moved, more than $eco_limit"
}
if {$removed != $removed_fill} {
  lappend problems "[expr {$removed - $removed_fill}] cells of the base other than fill were removed"
}

# ----------------------------------------------------------------------------
# Scan chains after
# ----------------------------------------------------------------------------
# The flow cuts the clk flops into chains of equal count, and the chains must
# stay within 5 % of each other.
set chain_balance 0.05

set chains_after [scan_chains]
lassign [core_chain_lengths $chains_after] lengths_after shortest longest spread
puts [format "eco: %d scan chains, %d of clk flops, %d to %d flops (%.2f %% apart, limit %.0f %%)" \
  [llength $chains_after] [dict size $lengths_after] $shortest $longest [expr {100 * $spread}] \
  [expr {100 * $chain_balance}]]
if {$spread > $chain_balance} {
  lappend problems [format "clk chains %.2f %% apart" [expr {100 * $spread}]]
}
if {[llength $chains_after] != [llength $chains_before]} {
  lappend problems "[llength $chains_after] scan chains after the change, [llength $chains_before] before"
}

set index 0
set placed 0
foreach flops $chains_after {
  set places {}
  foreach flop $reserve_flops {
    set place [lsearch -exact $flops $flop]
    if {$place >= 0} {
      lappend places [expr {$place + 1}]
    }
  }
  if {[llength $places]} {
    puts [format "eco: chain %d holds %d new flops at places %d to %d, %d flops in all" \
      $index [llength $places] [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places] [llength $flops]]
    incr placed [llength $places]
  }
  incr index
}
if {$placed != [llength $reserve_flops]} {
  lappend problems "$placed of [llength $reserve_flops] new flops are in a scan chain"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
proc report_size {file} {
  if {![file exists $file]} {
    return -1
  }
  return [file size $file]
}

drt::check_drc -output_file $reports/drc.rpt
foreach file [list $reports/drc_route.rpt $reports/drc.rpt] {
  set size [report_size $file]
  if {$size != 0} {
    lappend problems [expr {$size < 0 ? "$file was not written" : "$file lists router DRC violations"}]
  }
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antennas: $antennas"
if {$antennas != 0} {
  lappend problems "$antennas antenna violations"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
save_stage final
write_verilog $reports/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extracted_timing final
report_clock_skew
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance} > $reports/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance} > $reports/hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $reports/hold_slow.rpt
report_checks -path_delay max -corner fast -group_path_count 5 > $reports/setup_fast.rpt

foreach corner {slow fast} {
  foreach {check option} {setup -max hold -min} {
    set slack [worst_slack -corner $corner $option]
    if {$slack < 0} {
      lappend problems [format "%s slack %.1f at the %s corner" $check $slack $corner]
    }
  }
}

# Sign-off checks the slew of the scan enable tree, which the new flops load,
# while the SDC holds it constant.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators > $reports/limits_scan_enable.rpt
set_case_analysis 0 [get_ports scan_en]

set new_flops [lmap inst $reserve_flops {get_full_name [get_cells [$inst getName]]}]
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -through [get_pins -of_objects [get_nets [$held getName]]] \
    -fields {slew capacitance} >> $reports/eco_paths.rpt
  report_checks -path_delay min -corner $corner -to [get_pins -of_objects [get_cells $new_flops] -filter "direction == input"] \
    >> $reports/eco_paths.rpt
  report_checks -path_delay max -corner $corner -to [get_pins -of_objects [get_cells $new_flops] -filter "direction == input"] \
    >> $reports/eco_paths.rpt
  report_checks -path_delay min -corner $corner -from [get_cells $new_flops] >> $reports/eco_paths.rpt
}

foreach file {limits.rpt limits_scan_enable.rpt} {
  if {[report_size $reports/$file] != 0} {
    lappend problems "$file lists slew, capacitance or fanout violations"
  }
}

# The outputs stay for a look, and make removes final.odb on this error.
foreach problem $problems {
  puts "eco: fail: $problem"
}
if {[llength $problems]} {
  error "eco: [llength $problems] checks failed, the first: [lindex $problems 0]"
}
puts "eco: all checks passed"
