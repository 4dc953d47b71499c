# =============================================================================
# check_flow.tcl : constraints, macros and supplies of a flow database
# =============================================================================

# Run through ORFS's run target, which supplies the corners and paths, with
# CHECK_DB naming the database in the results folder.

set failures 0
proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}
proc pass {message} {
  puts "ok    $message"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
set block [ord::get_db_block]

# =============================================================================
# Constraints
# =============================================================================

# The flow's SDC as ORFS reads it. Any warning while reading is a name that
# matches nothing or a command that did not apply.
with_output_to_variable sdc_log { read_sdc $::env(SDC_FILE) }
set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $sdc_log]
if {$warnings == 0} {
  pass "[file tail $::env(SDC_FILE)] reads without warnings"
} else {
  puts $sdc_log
  fail "[file tail $::env(SDC_FILE)] gives $warnings warnings"
}

with_output_to_variable setup_log { check_setup -verbose }
if {[string trim $setup_log] eq ""} {
  pass "check_setup: every endpoint constrained, no loop, no unclocked register"
} else {
  puts $setup_log
  fail "check_setup reports problems"
}

# =============================================================================
# Macros
# =============================================================================

set core [$block getCoreArea]
set die  [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
    incr faults
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro [$inst getName] off the manufacturing grid"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
      ([$box xMax] > [$die xMax] / 2 && [$box yMax] > [$die yMax] / 2)} {
    fail "macro [$inst getName] outside the L's core"
    incr faults
  }
  foreach other $macros {
    set ob [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$ob xMax] && [$ob xMin] < [$box xMax] &&
        [$box yMin] < [$ob yMax] && [$ob yMin] < [$box yMax]} {
      fail "macro [$inst getName] overlaps [$other getName]"
      incr faults
    }
  }
}
if {[llength $macros] > 0 && $faults == 0} {
  pass "[llength $macros] macros fixed, on grid, inside the L, without overlap"
} elseif {[llength $macros] == 0} {
  fail "no macros found"
}

# =============================================================================
# Supplies
# =============================================================================

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open < 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
      }
      incr open
    }
  }
}
if {$open == 0} {
  pass "every supply pin on its supply net"
} else {
  fail "$open supply pins unconnected"
}

# Cells are not on their rails before detailed placement, so the grid is
# checked with the fixed instances (macros, taps) only.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  } else {
    pass "power grid of $net connected"
  }
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: all checks pass"
