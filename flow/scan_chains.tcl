# =============================================================================
# scan_chains.tcl : order and stitch the scan chains by clock-gate branch
# =============================================================================

# Sourced by scan_stitch.tcl after global placement and by cts_post.tcl once
# the tree is built. Both build the same chains: the flip-flops of one
# clock-gate branch at a time, in placement order inside the branch. After
# global placement the branches are joined nearest first; after the tree,
# a chain steps only into a branch clocked no later than the one it leaves
# (within a tolerance), so that each join between branches is hold safe.
#
# Inside a branch the flip-flops share one gate and their clock arrivals
# spread by under 2 ps at SS (4_cts.odb of the first routed run), so a shift
# path there has the full clock-to-QN delay against the SI hold time. The
# chain order of that first run crossed branches up to 80 ps apart, which is
# where its SI hold buffers came from.

namespace eval scan_chains {
  variable chains 16
  # Height of the serpentine bands inside a branch, in um
  variable band 5.0
}

proc scan_chains::um {value} { ord::dbu_to_microns $value }

proc scan_chains::is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc scan_chains::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_chains::centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_chains::scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# =============================================================================
# Branches
# =============================================================================

# The clock-gate branch of a flip-flop: the ICG reached from its CLK pin
# up through clock buffers, or "ungated" where the walk ends at the clock
# port.
proc scan_chains::branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set inst [driver $net]
    if {$inst eq ""} {
      return ungated
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {![is_repeater $inst]} {
      error "scan_chains: the clock of [$flop getName] passes [$inst getName], which is neither a buffer nor a clock gate"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan_chains: no clock gate or port within 64 stages of [$flop getName]"
}

# Serpentine over bands of the branch's own extent: west to east in even
# bands, back in odd ones.
proc scan_chains::serpentine {flops} {
  variable band
  set keyed {}
  set y_low Inf
  foreach flop $flops {
    lassign [centre $flop] x y
    set y_low [expr {min($y_low, $y)}]
    lappend keyed [list $x $y $flop]
  }
  set ordered {}
  foreach entry $keyed {
    lassign $entry x y flop
    set stripe [expr {int(($y - $y_low) / $band)}]
    lappend ordered [list $stripe [expr {$stripe % 2 ? -$x : $x}] [$flop getName] $flop]
  }
  # Names break ties, so that the order never depends on the database's.
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $ordered]]] {lindex $entry 3}
}

# The spare flip-flops sit in pairs all over the block on the ungated clock.
# In the ungated branch's serpentine they were joined by links of up to
# 55 um, which placement repair buffered and upsized (spare-place). They are
# left out of the branches and each pair is put in afterwards between the
# two neighbours nearest to it (insert_spares).
proc scan_chains::spare_pair {flop} {
  if {[regexp {^(spare_g\d+)_} [$flop getName] -> group] && [branch $flop] eq "ungated"} {
    return $group
  }
  return ""
}

proc scan_chains::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# All scan flip-flops in chain order. arrivals maps a branch to its clock
# arrival (ps); without it every branch counts as equal. A join may step
# into a branch up to tolerance ps later than the one it leaves.
proc scan_chains::order {{arrivals {}} {tolerance 0.0}} {
  set groups [dict create]
  set spares [dict create]
  foreach flop [scan_flops] {
    set pair [spare_pair $flop]
    if {$pair ne ""} {
      dict lappend spares $pair $flop
    } else {
      dict lappend groups [branch $flop] $flop
    }
  }
  set pending [dict create]
  dict for {name flops} $groups {
    set arrival [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : 0.0}]
    dict set pending $name [list $arrival [serpentine $flops]]
  }

  # Start at the south-west corner, where the scan ports are nearest.
  set here {0.0 0.0}
  set last Inf
  set ordered {}
  set times {}
  set branches {}
  while {[dict size $pending] > 0} {
    set allowed {}
    dict for {name entry} $pending {
      if {[lindex $entry 0] <= $last + $tolerance} {
        lappend allowed $name
      }
    }
    if {[llength $allowed] == 0} {
      # Every branch left is clocked later: take the latest of them.
      set latest -Inf
      dict for {name entry} $pending {
        if {[lindex $entry 0] > $latest} {
          set latest [lindex $entry 0]
          set allowed [list $name]
        }
      }
    }
    set best ""
    set best_distance Inf
    foreach name [lsort $allowed] {
      set flops [lindex [dict get $pending $name] 1]
      foreach {end reversed} [list [lindex $flops 0] 0 [lindex $flops end] 1] {
        set d [distance $here [centre $end]]
        if {$d < $best_distance} {
          set best_distance $d
          set best [list $name $reversed]
        }
      }
    }
    lassign $best name reversed
    lassign [dict get $pending $name] arrival flops
    if {$reversed} {
      set flops [lreverse $flops]
    }
    lappend ordered {*}$flops
    lappend times {*}[lrepeat [llength $flops] $arrival]
    lappend branches $name
    set here [centre [lindex $flops end]]
    set last $arrival
    dict unset pending $name
  }
  puts "scan_chains: [llength $ordered] flip-flops in [llength $branches] branches"
  set ungated [expr {[dict exists $arrivals ungated] ? [dict get $arrivals ungated] : 0.0}]
  insert_spares $ordered $times $spares $ungated $tolerance
}

# Each spare pair goes between the neighbours a and b where its longer link is
# shortest, with the added wire as a tie-break, among the joins that stay
# hold safe: the pair is clocked at most
# tolerance later than a, and b at most tolerance later than the pair.
proc scan_chains::insert_spares {ordered times spares arrival tolerance} {
  set points [lmap flop $ordered {centre $flop}]
  set longest 0.0
  foreach pair [lsort [dict keys $spares]] {
    set flops [serpentine [dict get $spares $pair]]
    set first [centre [lindex $flops 0]]
    set last  [centre [lindex $flops end]]
    set best -1
    set best_cost Inf
    set fallback -1
    set fallback_cost Inf
    for {set i 0} {$i < [llength $ordered] - 1} {incr i} {
      set a [lindex $points $i]
      set b [lindex $points $i+1]
      set in  [distance $a $first]
      set out [distance $last $b]
      set cost [expr {max($in, $out) + 0.1 * ($in + $out - [distance $a $b])}]
      if {$cost < $fallback_cost} {
        set fallback_cost $cost
        set fallback $i
      }
      if {$cost < $best_cost && $arrival <= [lindex $times $i] + $tolerance
          && [lindex $times $i+1] <= $arrival + $tolerance} {
        set best_cost $cost
        set best $i
      }
    }
    if {$best < 0} {
      puts "scan_chains: no hold-safe join for $pair, placed where it adds least wire"
      set best $fallback
    }
    set at [expr {$best + 1}]
    set ordered [linsert $ordered $at {*}$flops]
    set times   [linsert $times $at {*}[lrepeat [llength $flops] $arrival]]
    set points  [linsert $points $at {*}[lmap flop $flops {centre $flop}]]
    set link [expr {max([distance [lindex $points $best] $first], [distance $last [lindex $points $at+[llength $flops]]])}]
    set longest [expr {max($longest, $link)}]
  }
  puts [format "scan_chains: %d spare pairs joined, longest link to or from a pair %.1f um" [dict size $spares] $longest]
  return $ordered
}

# =============================================================================
# Synchronizer first stage
# =============================================================================

# The flip-flops whose D input rst_n reaches through buffers or inverters. A
# chain must not end there, or the raw reset would feed a port.
proc scan_chains::flops_fed_by {net} {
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
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_fed_by [$output getNet]]
        }
      }
    }
  }
  return $found
}

# =============================================================================
# Stitching
# =============================================================================

proc scan_chains::output_net {flop} {
  set qn  [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# The net that feeds chain index's first SI: the scan_in port's net, or the
# output of the port buffer that the flow put behind it.
proc scan_chains::head_net {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst] && [string match input* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# The input pin that must carry chain index's last QN. The walk goes back
# from the scan_out port through buffers that drive nothing else, the flow's
# port buffer among them, and takes the input of the last one. Where the port
# hangs on a flip-flop or a tie cell directly, a buffer is placed beside the
# pin.
proc scan_chains::readers {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc scan_chains::tail_pin {index} {
  set block [ord::get_db_block]
  set port  [$block findBTerm "scan_out\[$index\]"]
  set net   [$port getNet]
  set input ""
  while 1 {
    set inst [driver $net]
    if {$inst eq "" || ![is_repeater $inst] || [readers $net] > 1} {
      break
    }
    set input [$inst findITerm A]
    set net [$input getNet]
  }
  if {$input ne ""} {
    return $input
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_buffered_$index"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm Y] connect $port_net
  [$buffer findITerm A] connect $net
  set pin_box [$port getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$pin_box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# A net left without readers after restitching goes, with what drove it
# only for this net: a tie cell, or a buffer, whose own input net is then
# checked in turn. A flip-flop's spare QN net is taken off its pin.
proc scan_chains::drop_if_unread {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [readers $net] > 0} {
    return
  }
  set upstream {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[is_repeater $inst]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        lappend upstream [$input getName]
      }
      odb::dbInst_destroy $inst
    } else {
      $iterm disconnect
    }
  }
  odb::dbNet_destroy $net
  foreach name $upstream {
    drop_if_unread $name
  }
}

# Stitch 16 balanced chains from the ordered flip-flops.
proc scan_chains::stitch {ordered} {
  variable chains
  set block [ord::get_db_block]
  set total [llength $ordered]

  set first_stages [flops_fed_by [[$block findBTerm rst_n] getNet]]
  puts "scan_chains: reset synchronizer first stage [lmap inst $first_stages {$inst getName}]"

  # Ends of the chains before any SI moves
  for {set i 0} {$i < $chains} {incr i} {
    set head($i) [head_net $i]
    set tail($i) [tail_pin $i]
  }

  set old_nets {}
  foreach flop $ordered {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [[$si getNet] getName]
    }
    $si disconnect
  }
  for {set i 0} {$i < $chains} {incr i} {
    lappend old_nets [[$tail($i) getNet] getName]
    $tail($i) disconnect
  }

  set lengths {}
  for {set i 0} {$i < $chains} {incr i} {
    set start [expr {$i * $total / $chains}]
    set end   [expr {($i + 1) * $total / $chains - 1}]
    set chain [lrange $ordered $start $end]

    # The tail drives the scan-out path. It must be neither a synchronizer's
    # first stage nor a spare, whose fixed x1 output would have to drive that
    # wire, so the last flip-flop that is neither moves to the end.
    set last [lindex $chain end]
    if {[lsearch -exact $first_stages $last] >= 0 || [spare_pair $last] ne ""} {
      for {set j [expr {[llength $chain] - 1}]} {$j >= 0} {incr j -1} {
        set flop [lindex $chain $j]
        if {[lsearch -exact $first_stages $flop] < 0 && [spare_pair $flop] eq ""} {
          break
        }
      }
      set chain [linsert [lreplace $chain $j $j] end $flop]
    }

    set previous $head($i)
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop]
    }
    $tail($i) connect $previous
    lappend lengths [llength $chain]
  }

  foreach name [lsort -unique $old_nets] {
    drop_if_unread $name
  }
  puts "scan_chains: $total flip-flops in $chains chains, lengths [lsort -integer -unique $lengths]"
}
