# ============================================================================
# metal.tcl: B1 walk limit from spare cells on the routed B layout
# ============================================================================

# The connections only. No cell is added, removed, moved or resized: every
# gate and flop of the change is a spare cell of the base layout, which keeps
# its name and place. The wires follow in metal_route.tcl and metal_wires.py.

source flow/views.tcl

set block   [ord::get_db_block]
set work    $::env(STAGE_DIR)
set units   [$block getDefUnits]
file mkdir $work

# ----------------------------------------------------------------------------
# Anchors
# ----------------------------------------------------------------------------
# Registers are found by their RTL names, the B change's own cells and nets
# by the names its script gave them. Synthesis appends the mapped flop's kind
# after a dollar sign, and the database may escape brackets.
proc register_key {name} {
  return [regsub {\$.*$} [string map {\\ {}} $name] {}]
}

set registers [dict create]
set spares    {}
set start_nets [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    if {![string match TIE* $master]} {
      lappend spares $inst
    }
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    dict lappend registers [register_key $name] $inst
  }
}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Spares whose pins an earlier attempt found shut in by held wires
set blocked {}
if {[info exists ::env(BLOCKED_SPARES)] && [file exists $::env(BLOCKED_SPARES)]} {
  set file [open $::env(BLOCKED_SPARES)]
  set blocked [split [string trim [read $file]]]
  close $file
}
set spares [lmap inst $spares {expr {[$inst getName] in $blocked ? [continue] : $inst}}]
puts "metal: [llength $spares] spare cells, [llength $blocked] left out, [dict size $registers] registers"
if {[llength $spares] == 0} {
  error "metal: the layout has no spare cells"
}

proc find_register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "metal: anchor $name is missing, the layout has no register of that name"
  }
  set insts [dict get $registers $name]
  if {[llength $insts] != 1} {
    error "metal: anchor $name names [llength $insts] registers"
  }
  return [lindex $insts 0]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: anchor cell $name is missing"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal: anchor net $name is missing"
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "metal: [$inst getName]/$pin is open"
  }
  return $net
}

# SDFH has QN only, so a register's output net carries its complement.
proc register_output {name} {
  return [pin_net [find_register $name] QN]
}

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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of the cells that drive the given nets
proc near {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lassign [center $driver] cx cy
    incr x $cx
    incr y $cy
    incr count
  }
  if {$count == 0} {
    error "metal: no driver among [llength $nets] nets"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Each edit is logged for the wires: a pin that leaves a net cuts that net's
# wire back to it, a pin added to an old net gets a branch from the net's
# nearest old pin, and a new net is routed whole.
set removed_pins {}
set added_pins   {}
set new_nets     {}
set used         {}

proc move_pin {iterm net} {
  global removed_pins added_pins start_nets
  set old [$iterm getNet]
  set inst_name [[$iterm getInst] getName]
  set pin_name  [[$iterm getMTerm] getName]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    lappend removed_pins [list [$old getName] $inst_name $pin_name]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  if {[dict exists $start_nets [$net getName]]} {
    lappend added_pins [list [$net getName] $inst_name $pin_name]
  }
}

proc new_net {name} {
  global new_nets
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "metal: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend new_nets $name
  return $net
}

# An old net that the change reads is tapped on the copy nearest the new
# gate among those that a repeater drives with the same value, and only on
# one whose wires stay on the layers that the change may draw. A branch from
# a net with wire above them would make the router draw there too.
set tap_level [[[[ord::get_db] getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]

proc stays_low {net} {
  global shape walker tap_level
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set top [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
    } else {
      set top [$shape getTechLayer]
    }
    if {[$top getRoutingLevel] > $tap_level} {
      return 0
    }
  }
  return 1
}

proc copies {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst] && ![string match spare_* [$inst getName]]} {
        lappend found [pin_net $inst Y]
      }
    }
  }
  return $found
}

proc tap {net target} {
  global start_nets
  if {![dict exists $start_nets [$net getName]]} {
    return $net
  }
  lassign $target target_x target_y
  set best ""
  foreach copy [copies $net] {
    if {![stays_low $copy]} {
      continue
    }
    foreach iterm [$copy getITerms] {
      lassign [center [$iterm getInst]] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "metal: no copy of [$net getName] keeps its wires on the lower layers"
  }
  if {$best ne $net} {
    puts "metal: [$net getName] is tapped on its copy [$best getName]"
  }
  return $best
}

# The complement of a net: an inverter of the design that already reads it,
# close by and with its output on the lower layers, else a spare inverter on
# a copy with low wires, else such an inverter of the design at any distance.
set invert_reach [expr {10 * $units}]

proc design_inverter {net target reach} {
  lassign $target target_x target_y
  set best ""
  foreach copy [copies $net] {
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]
          || ![string match INV* [[$inst getMaster] getName]]} {
        continue
      }
      set output [pin_net $inst Y]
      lassign [center $inst] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$distance > $reach || ![stays_low $output]} {
        continue
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }
  }
  return $best
}

proc invert {name net target} {
  set output [design_inverter $net $target $::invert_reach]
  if {$output eq "" && ![catch {tap $net $target}]} {
    set output [gate $name INV [list $net] $target]
  }
  if {$output eq ""} {
    set output [design_inverter $net $target inf]
  }
  if {$output eq ""} {
    error "metal: no complement of [$net getName] keeps its wires on the lower layers"
  }
  if {[driver_of $output] ne "" && ![string match spare_* [[driver_of $output] getName]]} {
    puts "metal: [$net getName] is read inverted on [$output getName]"
  }
  return $output
}

# Kinds of gate and the spare masters that serve them. An AND2 may also be
# an AO21 or AO22 whose other inputs stay tied low.
set kinds [dict create \
  XOR2  {^XOR2xp5_}  XNOR2 {^XNOR2xp5_} AO22 {^AO22x1_}  AO21 {^AO21x1_} \
  AND2  {^AND2x2_ ^AO21x1_ ^AO22x1_} OR2 {^OR2x2_} NAND2 {^NAND2xp5_} NOR2 {^NOR2xp33_} \
  INV   {^INVx1_}    BUF2  {^BUFx2_}    BUF4  {^BUFx4_}    FLOP {^SDFHx1_}]
set input_pins [dict create \
  XOR2xp5 {A B} XNOR2xp5 {A B} AO22x1 {A1 A2 B1 B2} AO21x1 {A1 A2 B} AND2x2 {A B} OR2x2 {A B} \
  NAND2xp5 {A B} NOR2xp33 {A B} INVx1 {A} BUFx2 {A} BUFx4 {A}]

proc inputs_of {inst} {
  global input_pins
  return [dict get $input_pins [lindex [split [[$inst getMaster] getName] _] 0]]
}

# The nearest unused spare of the kind. Where a kind has several masters,
# a later one is taken only if it stands much nearer than the first.
set preference_margin [expr {10 * $units}]

proc take_spare {kind target} {
  global spares used kinds preference_margin
  lassign $target target_x target_y
  set choice ""
  foreach pattern [dict get $kinds $kind] {
    set best ""
    foreach inst $spares {
      if {$inst in $used || ![regexp $pattern [[$inst getMaster] getName]]} {
        continue
      }
      # A flop's QN is read by the change, so its chain link must keep low.
      if {$kind eq "FLOP" && ![stays_low [pin_net $inst QN]]} {
        continue
      }
      lassign [center $inst] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne "" && ($choice eq "" || $best_distance + $preference_margin < $choice_distance)} {
      set choice $best
      set choice_distance $best_distance
    }
  }
  if {$choice eq ""} {
    error "metal: no spare $kind is left"
  }
  lappend used $choice
  $choice setDoNotTouch 0
  return $choice
}

# A gate of the change: a spare of the kind nearest the target takes the
# input nets in pin order and drives a new net. Inputs left over stay tied.
# An input whose every copy runs on upper layers is made again by a spare
# inverter, from the input of the inverter that drives it or from the output
# of one of the design's inverters that read it.
set made_again [dict create]

proc value_of {name net target} {
  global made_again
  if {![catch {tap $net $target} copy]} {
    return $copy
  }
  if {[dict exists $made_again [$net getName]]} {
    return [dict get $made_again [$net getName]]
  }
  set value [make_again $name $net $target $copy]
  dict set made_again [$net getName] $value
  return $value
}

proc design_driver {net} {
  set driver [driver_of $net]
  if {$driver eq "" || [string match spare_* [$driver getName]]} {
    return ""
  }
  return $driver
}

# Repair's inverter pairs are looked through, and a simple gate whose output
# has no low copy is made again from its inputs with a spare of its kind.
proc make_again {name net target message} {
  set driver [design_driver $net]
  if {$driver ne "" && [string match INV* [[$driver getMaster] getName]]} {
    set input  [pin_net $driver A]
    set before [design_driver $input]
    if {$before ne "" && [string match INV* [[$before getMaster] getName]]} {
      puts "metal: [$net getName] is taken from the input of the inverter pair [$before getName], [$driver getName]"
      return [value_of $name [pin_net $before A] $target]
    }
    puts "metal: [$net getName] is made again from the input of [$driver getName]"
    return [gate ${name}_again INV [list $input] $target]
  }
  if {$driver ne "" && [regexp {^(NAND2|NOR2|AND2|OR2|XOR2|XNOR2|AO21|AO22)x} \
        [[$driver getMaster] getName] -> kind]} {
    set pins [dict get {NAND2 {A B} NOR2 {A B} AND2 {A B} OR2 {A B} XOR2 {A B} XNOR2 {A B}
      AO21 {A1 A2 B} AO22 {A1 A2 B1 B2}} $kind]
    puts "metal: [$net getName] is made again as a $kind of the inputs of [$driver getName]"
    return [gate ${name}_again $kind [lmap pin $pins {pin_net $driver $pin}] $target]
  }
  set complement [design_inverter $net $target inf]
  if {$complement eq ""} {
    error $message
  }
  puts "metal: [$net getName] is made again from its complement [$complement getName]"
  return [gate ${name}_again INV [list $complement] $target]
}

proc gate {name kind inputs target} {
  global used_as
  set taps {}
  foreach net $inputs {
    lappend taps [expr {$net eq "" ? "" : [value_of ${name}_[llength $taps] $net $target]}]
  }
  set inst [take_spare $kind $target]
  foreach pin [lrange [inputs_of $inst] 0 [expr {[llength $taps] - 1}]] net $taps {
    if {$net eq ""} {
      continue
    }
    move_pin [$inst findITerm $pin] $net
  }
  set output [new_net $name]
  [$inst findITerm Y] connect $output
  dict set used_as [$inst getName] [list $kind $name]
  return $output
}

set used_as [dict create]

# ----------------------------------------------------------------------------
# Register file side
# ----------------------------------------------------------------------------
# WALK_LIMIT is written and read like PARK_RESERVE, at 0x000C. The decode
# reuses the B change's nets for address bits 5 to 15, bit 3, the pending
# request and the write.
set address_low {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend address_low [register_output "u_register_file.access_addr\[$bit\]"]
}
set address_low_b   [find_net u_register_file.eco_address_low_b]
set address_low_c   [find_net u_register_file.eco_address_low_c]
set address_low_d   [find_net u_register_file.eco_address_low_d]
set address_bit3    [find_net u_register_file.eco_address_bit3]
set pending         [find_net u_register_file.eco_pending]
set write           [find_net u_register_file.eco_write]
set not_reset_read  [find_net u_register_file.eco_not_reset_read]

# The core reset leaves the second synchronizer stage inverted, as QN, and
# spreads through buffers and inverters. The flops take the nearest copy
# that carries it high and keeps its wires low.
set reset_copies {}
set pending_nets [list [list [register_output u_core_reset.u_sync.second_stage] 1]]
while {[llength $pending_nets]} {
  set pending_nets [lassign $pending_nets entry]
  lassign $entry net polarity
  lappend reset_copies [list $net $polarity]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]
        || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set next [expr {[string match INV* [[$inst getMaster] getName]] ? !$polarity : $polarity}]
    lappend pending_nets [list [pin_net $inst Y] $next]
  }
}

proc nearest_reset {target} {
  global reset_copies
  lassign $target target_x target_y
  set best ""
  foreach entry $reset_copies {
    lassign $entry net polarity
    if {!$polarity || ![stays_low $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "metal: no copy of the core reset keeps its wires on the lower layers"
  }
  return $best
}

set data_low   {}
set read_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend data_low   [register_output "u_register_file.access_wdata\[$bit\]"]
  lappend read_flops [find_register "u_register_file.ack_rdata\[$bit\]"]
}
set register_target [near [concat $address_low [list $write $pending]]]

set prefix u_register_file.b1
set address_bit2 [gate ${prefix}_address_bit2 INV [list [lindex $address_low 2]] $register_target]
set low_01       [gate ${prefix}_address_low_01 AND2 [list [lindex $address_low 0] [lindex $address_low 1]] $register_target]
set low_24       [gate ${prefix}_address_low_24 AND2 [list [lindex $address_low 4] $address_bit2] $register_target]
set high_bc      [gate ${prefix}_address_high_bc AND2 [list $address_low_b $address_low_c] $register_target]
set high_d3      [gate ${prefix}_address_high_d3 AND2 [list $address_low_d $address_bit3] $register_target]
set match_low    [gate ${prefix}_address_match_low AND2 [list $low_01 $low_24] $register_target]
set match_high   [gate ${prefix}_address_match_high AND2 [list $high_bc $high_d3] $register_target]
set limit_address [gate ${prefix}_limit_address AND2 [list $match_low $match_high] $register_target]
set access_write [gate ${prefix}_access_write AND2 [list $pending $write] $register_target]
set limit_load   [gate ${prefix}_limit_load AND2 [list $limit_address $access_write] $register_target]
set limit_keep   [gate ${prefix}_limit_keep INV [list $limit_load] $register_target]

# The write bit's own QN runs on upper layers, so the read takes the
# complement of the B change's write net.
set read_only    [gate ${prefix}_read_only INV [list $write] $register_target]
set access_read  [gate ${prefix}_access_read AND2 [list $pending $read_only] $register_target]
set read_match   [gate ${prefix}_read_match AND2 [list $limit_address $access_read] $register_target]
set limit_read   [gate ${prefix}_limit_read AND2 [list $read_match $not_reset_read] $register_target]

# Each flop holds the limit bit and drives its complement. A spare flop is
# already clocked from the ungated clk and sits in a chain, so only its D
# input changes; its QN keeps the chain link and gains the new loads.
set limit_low  {}
set limit_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [take_spare FLOP $register_target]
  lappend limit_flops $flop
  lappend limit_low [pin_net $flop QN]
  dict set used_as [$flop getName] [list FLOP "u_register_file.walk_limit\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [lindex $limit_flops $bit]
  set select_low [gate "${prefix}_limit_select_low\[$bit\]" AO22 \
    [list $limit_load [lindex $data_low $bit] $limit_keep [lindex $limit_low $bit]] [center $flop]]
  set next [gate "${prefix}_limit_next\[$bit\]" NOR2 [list [nearest_reset [center $flop]] $select_low] [center $flop]]
  move_pin [$flop findITerm D] $next
}

# Read-back: 0x000C reads zero in B, so the limit is ORed into the next value
# of each read-data hold flop under a read of that address. The base's read
# mux already takes most of the cycle there, so the late net passes one OR2
# only, and the AND of the read select and the limit bit is made ahead.
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [lindex $read_flops $bit]
  set old_next [pin_net $flop D]
  set limit [invert "${prefix}_limit\[$bit\]" [lindex $limit_low $bit] [center [lindex $limit_flops $bit]]]
  set limit_value [gate "${prefix}_limit_value\[$bit\]" AND2 [list $limit_read $limit] [center $flop]]
  set read_next [gate "${prefix}_read_next\[$bit\]" OR2 [list $limit_value $old_next] [center $flop]]
  move_pin [$flop findITerm D] $read_next
}

# The limit's complement crosses the core to the miss table, about 140 um,
# through a buffer at the flop and another half way.
set table_centre [near [list [register_output "u_miss_handler.u_table.state\[0\]\[0\]"] \
  [register_output "u_miss_handler.u_table.state\[11\]\[0\]"]]]
set limit_far {}
for {set bit 0} {$bit < 4} {incr bit} {
  set flop [lindex $limit_flops $bit]
  set out [gate "${prefix}_limit_low_out\[$bit\]" BUF4 [list [lindex $limit_low $bit]] [center $flop]]
  lassign [center $flop] x0 y0
  lassign $table_centre x1 y1
  set middle [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  lappend limit_far [gate "${prefix}_limit_low_far\[$bit\]" BUF4 [list $out] $middle]
}

# ----------------------------------------------------------------------------
# Allocation
# ----------------------------------------------------------------------------
# The B change's allocation gate feeds one gate that joins the other terms
# of the allocation (no hit, a free entry); its output is high when no entry
# is allocated. The held walks join there, and every load of that net moves
# to the joined one. Timing repair may have remapped the join into an
# inverter and a NAND of complements, so inverters are followed with their
# polarity, and a NAND reached through one inverter counts as the OR.
set prefix u_miss_handler.u_table.b1
set held [pin_net [find_inst u_miss_handler.u_table.eco_gate_allocation_held] Y]
set joins {}
set pending_nets [list [list $held 1]]
while {[llength $pending_nets]} {
  set pending_nets [lassign $pending_nets pending]
  lassign $pending net polarity
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend pending_nets [list [pin_net $inst Y] $polarity]
    } elseif {[regexp {^INV} [[$inst getMaster] getName]]} {
      lappend pending_nets [list [pin_net $inst Y] [expr {!$polarity}]]
    } elseif {[lsearch -exact -index 0 $joins $inst] < 0} {
      lappend joins [list $inst $polarity]
    }
  }
}
if {[llength $joins] != 1} {
  error "metal: the allocation gate feeds [llength $joins] gates, one expected"
}
lassign [lindex $joins 0] join polarity
set join_type [expr {$polarity ? {^(OR|AO)} : {^NAND}}]
if {![regexp $join_type [[$join getMaster] getName]]} {
  error "metal: the allocation join [$join getName] is a [[$join getMaster] getName]\
    reached with polarity $polarity, an OR-type gate expected"
}
set no_allocation [[$join getFirstOutput] getNet]
set loads {}
foreach iterm [$no_allocation getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
puts "metal: allocation join [$join getName] ([[$join getMaster] getName]), net [$no_allocation getName],\
  [llength $loads] loads"

# ----------------------------------------------------------------------------
# Registers of the loop
# ----------------------------------------------------------------------------
# Spare flops beside the allocation join hold the three compares, gated by
# a set limit, the cycle's allocation, its registered walk response and the
# repeated response drop. Each drives its complement. The loop's gates take their spares first, the
# nearest to the join, and the count and compares those left.
proc loop_flop {name} {
  global loop_flops
  return [dict get $loop_flops $name]
}

set loop_flops [dict create]
foreach name {limit_near_q limit_reached_q limit_passed_q allocated_q answered_q dropped_q} {
  set flop [take_spare FLOP [center $join]]
  dict set loop_flops $name $flop
  dict set used_as [$flop getName] [list FLOP u_miss_handler.u_table.$name]
}

# event_rsp_drop runs to the register file's counter on the upper layers, so
# dropped_q repeats it beside the join: a spare flop on the same next value.
set drop_next [pin_net [find_register u_miss_handler.u_table.event_rsp_drop] D]
move_pin [[loop_flop dropped_q] findITerm D] [value_of ${prefix}_drop_next $drop_next [center [loop_flop dropped_q]]]
set rsp_valid_low [register_output u_miss_handler.u_walk.rsp_valid]
set answered_next [invert ${prefix}_answered_next $rsp_valid_low [center [loop_flop answered_q]]]
move_pin [[loop_flop answered_q] findITerm D] $answered_next


# Walks held: passed, or reached unless a walk was answered with no
# allocation, or near after an allocation with no answer.
set join_target [center $join]
set drop      [invert ${prefix}_drop [pin_net [loop_flop dropped_q] QN] $join_target]
set answered  [gate ${prefix}_walk_answered NOR2 [list [pin_net [loop_flop answered_q] QN] $drop] $join_target]
set allocated_low [pin_net [loop_flop allocated_q] QN]
set count_up  [gate ${prefix}_count_up NOR2 [list $allocated_low $answered] $join_target]
set not_down  [gate ${prefix}_count_not_down NAND2 [list $allocated_low $answered] $join_target]
set reached_q [invert ${prefix}_reached [pin_net [loop_flop limit_reached_q] QN] $join_target]
set near_q    [invert ${prefix}_near [pin_net [loop_flop limit_near_q] QN] $join_target]
set passed_q  [invert ${prefix}_passed [pin_net [loop_flop limit_passed_q] QN] $join_target]
set held_terms [gate ${prefix}_held_terms AO22 [list $not_down $reached_q $count_up $near_q] $join_target]
set walks_held [gate ${prefix}_walks_held OR2 [list $held_terms $passed_q] $join_target]
set no_allocation_b1 [gate ${prefix}_no_allocation OR2 [list $walks_held $no_allocation] $join_target]
foreach iterm $loads {
  move_pin $iterm $no_allocation_b1
}
set allocated_next [gate ${prefix}_allocated_next INV [list $no_allocation_b1] [center [loop_flop allocated_q]]]
move_pin [[loop_flop allocated_q] findITerm D] $allocated_next

# ----------------------------------------------------------------------------
# Miss table side
# ----------------------------------------------------------------------------
# An entry's walk is open in QUEUED (001) and WALKING (010), the only states
# whose two low bits differ, so each entry adds the XOR of its state's QN
# bits. The twelve are counted by a tree of full adders. The count is
# compared with the limit a cycle ahead, so this tree and the compares have
# a whole cycle, and the allocation reads registers only.
set open_walks {}
for {set entry 0} {$entry < 12} {incr entry} {
  set bit0 [register_output "u_miss_handler.u_table.state\[$entry\]\[0\]"]
  set bit1 [register_output "u_miss_handler.u_table.state\[$entry\]\[1\]"]
  lappend open_walks [gate "${prefix}_walk_open\[$entry\]" XOR2 [list $bit0 $bit1] [near [list $bit0 $bit1]]]
}

proc full_adder {name a b c} {
  set half  [gate ${name}_half XOR2 [list $a $b] [near [list $a $b]]]
  set sum   [gate ${name}_sum XOR2 [list $half $c] [near [list $half $c]]]
  set carry [gate ${name}_carry AO22 [list $a $b $c $half] [near [list $a $b $c]]]
  return [list $sum $carry]
}

proc half_adder {name a b} {
  set sum   [gate ${name}_sum XOR2 [list $a $b] [near [list $a $b]]]
  set carry [gate ${name}_carry AND2 [list $a $b] [near [list $a $b]]]
  return [list $sum $carry]
}

lassign [full_adder ${prefix}_add_a0 {*}[lrange $open_walks 0 2]]  sum_a0 carry_a0
lassign [full_adder ${prefix}_add_a1 {*}[lrange $open_walks 3 5]]  sum_a1 carry_a1
lassign [full_adder ${prefix}_add_a2 {*}[lrange $open_walks 6 8]]  sum_a2 carry_a2
lassign [full_adder ${prefix}_add_a3 {*}[lrange $open_walks 9 11]] sum_a3 carry_a3
lassign [full_adder ${prefix}_add_b0 $sum_a0 $sum_a1 $sum_a2]       sum_b0 carry_b0
lassign [full_adder ${prefix}_add_b1 $carry_a0 $carry_a1 $carry_a2] sum_b1 carry_b1
lassign [half_adder ${prefix}_add_c0 $sum_b0 $sum_a3]               count0 carry_c0
lassign [full_adder ${prefix}_add_c1 $carry_a3 $sum_b1 $carry_b0]   sum_c1 carry_c1
lassign [half_adder ${prefix}_add_c2 $sum_c1 $carry_c0]             count1 carry_c2
lassign [full_adder ${prefix}_add_c3 $carry_b1 $carry_c1 $carry_c2] count2 count3

# ----------------------------------------------------------------------------
# Compares a cycle ahead
# ----------------------------------------------------------------------------
# count >= X is the carry out of count + ~X + 1. The limit's complement comes
# from the register file, and that of the limit less one is its increment.
# Both are static in traffic. A limit of 15 plus one has the complement 0,
# whose carry never comes, as count >= 16 never holds.
set table_target [near $open_walks]
lassign $limit_far limit_low0 limit_low1 limit_low2 limit_low3
set some_low01 [gate ${prefix}_limit_some_01 NAND2 [list $limit_low0 $limit_low1] $table_target]
set some_low23 [gate ${prefix}_limit_some_23 NAND2 [list $limit_low2 $limit_low3] $table_target]
set limit_set  [gate ${prefix}_limit_set OR2 [list $some_low01 $some_low23] $table_target]

set less0   [gate ${prefix}_less_low0 INV [list $limit_low0] $table_target]
set less1   [gate ${prefix}_less_low1 XOR2 [list $limit_low1 $limit_low0] $table_target]
set carry01 [gate ${prefix}_less_carry01 AND2 [list $limit_low1 $limit_low0] $table_target]
set less2   [gate ${prefix}_less_low2 XOR2 [list $limit_low2 $carry01] $table_target]
set carry02 [gate ${prefix}_less_carry02 AND2 [list $limit_low2 $carry01] $table_target]
set less3   [gate ${prefix}_less_low3 XOR2 [list $limit_low3 $carry02] $table_target]

set counts [list $count0 $count1 $count2 $count3]
proc carry_terms {name complements {first_generate 1}} {
  global counts
  set propagate {}
  set generate  {}
  foreach count $counts complement $complements bit {0 1 2 3} {
    lappend propagate [gate ${name}_propagate$bit OR2 [list $count $complement] [near [list $count]]]
    if {$bit == 0 && !$first_generate} {
      lappend generate ""
      continue
    }
    lappend generate [gate ${name}_generate$bit AND2 [list $count $complement] [near [list $count]]]
  }
  return [list $propagate $generate]
}

# The carry into bit 1 is bit 0's propagate with a carry in, its generate
# without. Each later stage is one AO21.
proc carry_out {name propagate generate carry} {
  foreach bit {1 2 3} {
    set carry [gate ${name}_carry$bit AO21 [list [lindex $propagate $bit] $carry [lindex $generate $bit]] \
      [near [list [lindex $propagate $bit] $carry]]]
  }
  return $carry
}

lassign [carry_terms ${prefix}_limit [list $limit_low0 $limit_low1 $limit_low2 $limit_low3]] propagate generate
set reached [carry_out ${prefix}_reached $propagate $generate [lindex $propagate 0]]
set passed  [carry_out ${prefix}_passed  $propagate $generate [lindex $generate 0]]
lassign [carry_terms ${prefix}_less [list $less0 $less1 $less2 $less3] 0] propagate_less generate_less
set near    [carry_out ${prefix}_near $propagate_less $generate_less [lindex $propagate_less 0]]

# ----------------------------------------------------------------------------
# Next values of the compare registers
# ----------------------------------------------------------------------------
foreach {name term} [list limit_near_q $near limit_reached_q $reached limit_passed_q $passed] {
  set flop [loop_flop $name]
  set next [gate ${prefix}_${name}_next AND2 [list $limit_set $term] [center $flop]]
  move_pin [$flop findITerm D] $next
}
# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file [join $line " "]
  }
  close $file
}

write_lines $work/removed_pins.txt $removed_pins
write_lines $work/added_pins.txt   $added_pins
write_lines $work/new_nets.txt     $new_nets

set counts [dict create]
set rows {}
dict for {name entry} $used_as {
  set inst [$block findInst $name]
  lassign [center $inst] x y
  lappend rows [format "%-28s %-24s %-48s %8.3f %8.3f" $name [[$inst getMaster] getName] [lindex $entry 1] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
  dict incr counts [[$inst getMaster] getName]
}
set file [open $work/spares_used.txt w]
puts $file [join $rows "\n"]
close $file
set flop_map {}
foreach flop $limit_flops bit {0 1 2 3} {
  lappend flop_map [list [$flop getName] "u_register_file.walk_limit\[$bit\]\$_SDFFE_PP0P_"]
}
# Synthesis of the B1 RTL names each register with the kind of flop that it
# maps, and the equivalence job matches these names.
set kinds_of_flops [dict create limit_near_q _DFF_P_ limit_reached_q _DFF_P_ limit_passed_q _DFF_P_ \
  allocated_q _SDFF_PP0_ answered_q _DFF_P_ dropped_q _SDFF_PP0_]
dict for {name kind} $kinds_of_flops {
  lappend flop_map [list [[loop_flop $name] getName] "u_miss_handler.u_table.$name\$$kind"]
}
write_lines $work/register_map.txt $flop_map

dict for {master count} $counts {
  puts [format "metal: uses %3d %s" $count $master]
}
puts [format "metal: %d spares used of %d, %d pins moved off old nets, %d pins added to old nets, %d new nets" \
  [dict size $used_as] [llength $spares] [llength $removed_pins] [llength $added_pins] [llength $new_nets]]

write_def $work/edited.def
write_verilog $work/edited.v
