# =============================================================================
# scan_swap.tcl : swap every flip-flop for its scan twin
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# SDFHxN has the pins of DFFHQNxN plus SE and SI, with the same QN polarity.
# swapMaster refuses masters with other pins, so each flop is rebuilt under
# its own name: D, CLK and QN keep their nets, SE goes to scan_en, and SI stays
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no SDFHx${size}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DLL* $master] || [string match DHL* $master]} {
    puts "scan_swap: [$inst getName] ($master) has no scan twin"
    incr left
  }
}
puts "scan_swap: $swapped flip-flops swapped to SDFH, $left left without scan"
if {$left > 0} {
  error "scan_swap: $left storage cells left without scan"
}
