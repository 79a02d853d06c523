# ============================================================================
# scan.tcl: replace plain flops by scan flops
# ============================================================================

source [file dirname [info script]]/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the design has no scan_en net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The kit's scan flops (SDFH, SDFL) have only QN, as the plain DFFHQN and
# DFFLQN have, so every functional net stays where it is. A flop with a true
# Q output or an asynchronous set or reset has no scan twin and stops the run.
# The new master has two more pins, so the instance is made again under its
# own name rather than swapped in place.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[string match "SDF*" $name] || [string match "ICG*" $name] ||
      [string match "DHL*" $name] || [string match "DLL*" $name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> edge size vt]} {
    error "scan: flop [$inst getName] of $name has no scan twin"
  }
  set scan_master [$db findMaster "SDF${edge}x${size}_ASAP7_75t_$vt"]

  set inst_name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped [$scan_master getName]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set total 0
dict for {master count} $swapped {
  puts [format "scan: %6d %s" $count $master]
  incr total $count
}
puts "scan: $total flops replaced, scan inputs open until the chains are stitched"

save_stage scan
