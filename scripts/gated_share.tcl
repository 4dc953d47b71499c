# =============================================================================
# gated_share.tcl : share of flip-flops clocked through a clock gate
# =============================================================================

# Environment: CHECK_DB, the placed or later database.

set limit 90.0

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "RESULT gated_share - $limit FAIL"
  puts "gated_share: no readable database in CHECK_DB"
  exit 2
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Buffers and inverters of the clock tree are passed through. Any other
# driver ends the trace, and the flip-flop counts as not gated.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return undriven
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [[$driver getInst] getMaster]
    set cell   [$master getName]
    if {[string match ICG* $cell] && [[$driver getMTerm] getName] eq "GCLK"} {
      return gate
    }
    if {![regexp {^(BUF|INV|CKINV|HB\d)} $cell]} {
      return "cell $cell"
    }
    set iterm ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return "cell $cell"
    }
  }
  return loop
}

# =============================================================================
# Trace every flip-flop
# =============================================================================

set flops  0
set gated  0
set others [dict create]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $cell]} {
    continue
  }
  incr flops
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    dict incr others "no CLK pin"
    continue
  }
  set source [clock_source $clock_pin]
  if {$source eq "gate"} {
    incr gated
  } else {
    dict incr others $source
  }
}

# =============================================================================
# Result
# =============================================================================

if {$flops == 0} {
  puts "RESULT gated_share - $limit FAIL"
  puts "gated_share: no flip-flops in [file tail $::env(CHECK_DB)]"
  exit 1
}

puts [format "%-24s %6d" "flip-flops" $flops]
puts [format "%-24s %6d" "behind a clock gate" $gated]
dict for {source count} $others {
  puts [format "%-24s %6d" "from $source" $count]
}

set share [expr {100.0 * $gated / $flops}]
set verdict [expr {$share >= $limit ? "PASS" : "FAIL"}]
puts [format "RESULT gated_share %.2f %.1f %s" $share $limit $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
