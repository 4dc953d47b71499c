# =============================================================================
# scan_stitch.tcl : stitch the scan chains in placement order
# =============================================================================

set block  [ord::get_db_block]
set chains 16
set band   10.0

proc um {value} { ord::dbu_to_microns $value }

# =============================================================================
# Scan flip-flops in placement order
# =============================================================================

# Serpentine over horizontal bands, west to east in even bands and back in
# odd ones, so that neighbours in a chain are neighbours on the die.
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set stripe [expr {int($y / $band)}]
  lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
set total [llength $ordered]

# =============================================================================
# Synchronizer first stage
# =============================================================================

# The flip-flop whose D input rst_n reaches through buffers or inverters. A
# chain must not end there, or the raw reset would feed a port.
proc flops_fed_by {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_fed_by [$output getNet]]
        }
      }
    }
  }
  return $found
}
set first_stages [flops_fed_by [[$block findBTerm rst_n] getNet]]
puts "scan_stitch: reset synchronizer first stage [lmap inst $first_stages {$inst getName}]"

# =============================================================================
# Chains
# =============================================================================

proc output_net {flop} {
  set qn  [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

set lengths {}
for {set i 0} {$i < $chains} {incr i} {
  set start [expr {$i * $total / $chains}]
  set end   [expr {($i + 1) * $total / $chains - 1}]
  set chain [lrange $ordered $start $end]

  if {[lsearch -exact $first_stages [lindex $chain end]] >= 0} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }

  set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $flop]
  }

  # scan_out comes from the RTL tied low. Move the port onto the last QN and
  # drop the tie cell once nothing else reads it.
  set port [$block findBTerm "scan_out\[$i\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  set readers [llength [$tied getBTerms]]
  foreach iterm [$tied getITerms] {
    if {[$iterm isInputSignal]} {
      incr readers
    }
  }
  if {$readers == 0} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  lappend lengths [llength $chain]
}

puts "scan_stitch: $total flip-flops in $chains chains, lengths [lsort -integer -unique $lengths]"
