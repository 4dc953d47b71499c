# =============================================================================
# check_floorplan.tcl : hold the layout to floorplan and scan targets
# =============================================================================

# Environment: CHECK_DB (database to check) and CHECK_STAGE (floorplan, gp or
# place). The synthesis and floorplan databases beside it give the utilization.

set failures 0
proc fail {message} {
  puts "FAIL  $message"
  incr ::failures
}
proc pass {message} {
  puts "ok    $message"
}
proc um {value} { ord::dbu_to_microns $value }

foreach name {CHECK_DB CHECK_STAGE} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 2
  }
}
set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set die     [$block getDieArea]
set core    [$block getCoreArea]
set width   [um [$die xMax]]
set height  [um [$die yMax]]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
puts [format "die %.3f x %.3f um, notch from (%.3f, %.3f)" $width $height $notch_x $notch_y]

# Die and core are fixed inputs of the flow since release 1.3: release 1.1's
# 219.456 x 137.160 um L, with a core 2.16 um inside it (specification,
# section Outline).
set die_box  [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach {name box fixed} [list die $die_box {0.0 0.0 219.456 137.160} core $core_box {2.160 2.160 217.296 135.000}] {
  set same 1
  foreach value $box expected $fixed {
    if {abs($value - $expected) > 0.0005} {
      set same 0
    }
  }
  set message [format "%s box (%.3f, %.3f) to (%.3f, %.3f), fixed (%.3f, %.3f) to (%.3f, %.3f)" $name {*}$box {*}$fixed]
  if {$same} { pass $message } else { fail $message }
}

# =============================================================================
# Utilization
# =============================================================================

# Cells (taps and fill aside) and macros over the L's core, which is the core
# box less the notch quarter. With as_scan, every plain flip-flop counts as
# the scan twin that replaces it after the floorplan.
proc utilization {block core die {as_scan 0}} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {$as_scan && [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
      set master [[$block getDataBase] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set l_core [expr {[um [$core dx]] * [um [$core dy]] - [um [$die dx]] * [um [$die dy]] / 4}]
  expr {100 * $area / $l_core}
}

# The synthesis and floorplan databases lie beside CHECK_DB, or in
# CHECK_STAGES_DIR for a database of another flow variant.
proc read_stage {name} {
  set folder [expr {[info exists ::env(CHECK_STAGES_DIR)] ? $::env(CHECK_STAGES_DIR) : [file dirname $::env(CHECK_DB)]}]
  set db [odb::dbDatabase_create]
  odb::read_db $db [file join $folder $name]
  [$db getChip] getBlock
}

# The outline fixes the utilization of the synthesized scan netlist. Timing
# repair and buffering add to it from the floorplan on, which is reported.
set target    54.0
set tolerance 0.5
set start [utilization [read_stage 1_synth.odb] $core $die 1]
set message [format "utilization of the L, synthesized scan netlist %.2f%% (target %.1f +- %.1f)" \
  $start $target $tolerance]
if {abs($start - $target) <= $tolerance} { pass $message } else { fail $message }
puts [format "      utilization of the L after floorplan repair %.2f%%, at %s %.2f%%" \
  [utilization [read_stage 2_floorplan.odb] $core $die] $stage [utilization $block $core $die]]

# =============================================================================
# Notch keep-outs
# =============================================================================

proc covers_notch {box} {
  expr {[um [$box xMin]] <= $::notch_x && [um [$box yMin]] <= $::notch_y &&
        [um [$box xMax]] >= $::width && [um [$box yMax]] >= $::height}
}
proc inside_notch {box} {
  expr {[um [$box xMax]] > $::notch_x && [um [$box yMax]] > $::notch_y}
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers_notch [$blockage getBBox]]} {
    set placement_blocked 1
  }
}
if {$placement_blocked} { pass "placement blockage over the notch" } else { fail "no placement blockage over the notch" }

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  if {[covers_notch [$obstruction getBBox]]} {
    lappend blocked_layers [[[$obstruction getBBox] getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {[lsearch $blocked_layers $layer] < 0} {
    fail "no routing blockage over the notch on $layer"
  }
}

# Global placement is not legal yet and may leave cells over the edge of a
# blockage, so those are counted only from detailed placement on.
set intruders {}
set unlegalized 0
foreach inst [$block getInsts] {
  if {[inside_notch [$inst getBBox]]} {
    if {$stage eq "gp"} {
      incr unlegalized
    } else {
      lappend intruders [$inst getName]
    }
  }
}
if {$unlegalized > 0} {
  puts "      $unlegalized cells reach into the notch before legalization"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[inside_notch $box]} {
        lappend intruders [$bterm getName]
      }
    }
  }
}
if {[llength $intruders] == 0} {
  pass "nothing placed in the notch"
} else {
  fail "[llength $intruders] cells or pins in the notch, first [lindex $intruders 0]"
}

# =============================================================================
# Pin sides
# =============================================================================

# Side of a signal pin, with the layers it uses.
proc pin_side {bterm} {
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[um [$box xMin]] == 0} {
        lappend sides west/$layer
      } elseif {[um [$box xMax]] == $::notch_x && [um [$box yMin]] >= $::notch_y} {
        lappend sides notch/$layer
      } elseif {[um [$box yMin]] == 0 && [um [$box xMax]] <= $::notch_x} {
        lappend sides south/$layer
      } else {
        lappend sides elsewhere/$layer
      }
    }
  }
  lsort -unique $sides
}

set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    ing_*   { set allowed {west/M4} }
    egr_*   { set allowed {notch/M4 notch/M6} }
    default { set allowed {south/M5} }
  }
  set sides [pin_side $bterm]
  set right [expr {[llength $sides] > 0}]
  foreach side $sides {
    if {$side ni $allowed} {
      set right 0
    }
  }
  if {!$right} {
    if {$wrong < 5} {
      fail "pin $name on {$sides}, expected $allowed"
    }
    incr wrong
  }
}
if {$wrong == 0} { pass "pin sides: ing_* west M4, egr_* notch edge M4/M6, clock, reset and scan south M5" } else { fail "$wrong pins on a wrong side" }

# =============================================================================
# Macros
# =============================================================================

# R0 puts the pins on the west edge, MY on the east edge.
proc pin_edge {inst} {
  dict get {R0 west MY east} [$inst getOrient]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
    incr macro_faults
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name in [$inst getOrient], pins would leave the M4 tracks"
    incr macro_faults
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax] || [inside_notch $box]} {
    fail "macro $name outside the L's core"
    incr macro_faults
  }
  foreach other $macros {
    set ob [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$ob xMax] && [$ob xMin] < [$box xMax] &&
        [$box yMin] < [$ob yMax] && [$ob yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
      incr macro_faults
    }
  }

  # The nearest macro in front of the pin edge must be a pin edge facing back
  # across a channel, or there must be none within 14 um.
  set edge  [pin_edge $inst]
  set front ""
  set gap   1e9
  foreach other $macros {
    set ob [$other getBBox]
    if {$other eq $inst || [$ob yMax] <= [$box yMin] || [$ob yMin] >= [$box yMax]} {
      continue
    }
    set distance [expr {$edge eq "east" ? [um [$ob xMin]] - [um [$box xMax]] : [um [$box xMin]] - [um [$ob xMax]]}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set front $other
    }
  }
  if {$front ne "" && $gap < 14.0} {
    fail [format "macro %s pins face %s at %.2f um" $name [$front getName] $gap]
    incr macro_faults
  }
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64" && ($front eq "" || [pin_edge $front] eq $edge)} {
    fail "macro $name has no mirrored partner across its channel"
    incr macro_faults
  }
  if {$master eq "fakeregfile_64x64" && $edge ne "east"} {
    fail "table macro $name pins face $edge"
    incr macro_faults
  }

  # Macro pins on M4 tracks.
  set grid   [$block findTrackGrid [$tech findLayer M4]]
  set tracks [$grid getGridY]
  set origin [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $origin}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $origin) % $pitch != 0} {
      fail "macro $name pin [[$iterm getMTerm] getName] off the M4 tracks"
      incr macro_faults
      break
    }
  }
}

# Bank 0 sits on the north edge of the north-west arm, bank 1 on the south edge
# of the south-east arm, the table macros in the south-west corner.
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [$inst getName]
  }
}
set index 0
foreach name [lsort -dictionary $banks] {
  set box [[$block findInst $name] getBBox]
  if {$index < 4} {
    set placed [expr {[um [$core yMax]] - [um [$box yMax]] < 0.27 && [um [$box xMax]] <= $notch_x}]
    set where "north edge, north-west arm"
  } else {
    set placed [expr {[$box yMin] == [$core yMin] && [um [$box xMin]] >= $notch_x}]
    set where "south edge, south-east arm"
  }
  if {!$placed} {
    fail "bank macro $name not on the $where"
    incr macro_faults
  }
  incr index
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" &&
      !([$box yMin] == [$core yMin] && [um [$box xMax]] < $notch_x)} {
    fail "table macro [$inst getName] not in the south-west corner"
    incr macro_faults
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, expected 10"
} elseif {$macro_faults == 0} {
  pass "10 macros fixed in the L, orientation and pin edges facing their channels, pins on tracks"
}

# =============================================================================
# Scan
# =============================================================================

set plain {}
set scan  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend plain $inst
  }
}
if {[llength $plain] == 0} {
  pass "[llength $scan] flip-flops, every one a scan flip-flop"
} else {
  fail "[llength $plain] flip-flops without scan, first [[lindex $plain 0] getName]"
}

# Follow a chain from a net through buffers and inverters to the next SI, or
# to a scan_out port.
proc next_in_chain {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_in_chain [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# The synchronizer's first stage: the flip-flop whose D input rst_n reaches
# through buffers or inverters. No chain may end on it.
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

set stitched 0
foreach inst $scan {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0 && $stage eq "floorplan"} {
  puts "      scan chains not stitched yet"
} else {
  set lengths {}
  set visited 0
  for {set i 0} {$i < 16} {incr i} {
    set port [$block findBTerm "scan_in\[$i\]"]
    set step [next_in_chain [$port getNet]]
    set length 0
    set last ""
    while {[lindex $step 0] eq "flop" && $length <= [llength $scan]} {
      incr length
      set last [lindex $step 1]
      set step [next_in_chain [[$last findITerm QN] getNet]]
    }
    if {$step ne [list port "scan_out\[$i\]"]} {
      fail "chain $i from scan_in\[$i\] ends at [expr {$step eq {} ? {nothing} : $step}]"
    }
    if {[lsearch -exact $first_stages $last] >= 0} {
      fail "chain $i ends on the reset synchronizer's first stage [$last getName]"
    }
    lappend lengths $length
    incr visited $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set message "16 chains of $shortest to $longest flip-flops, $visited of [llength $scan] stitched, none ending on the reset synchronizer"
  if {$visited == [llength $scan] && $longest - $shortest <= 1} { pass $message } else { fail $message }
}

# =============================================================================
# Routing layers
# =============================================================================

# The flow's settings, from flow/config.mk.
set config [open [file join [file dirname [info script]] .. flow config.mk]]
set settings [read $config]
close $config
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {[regexp -line "^export $name +\\?*= *(\\S+)" $settings -> value] && $value eq $expected} {
    pass "$name = $value"
  } else {
    fail "$name is not $expected in flow/config.mk"
  }
}

set misplaced 0
foreach bterm [$block getBTerms] {
  set power [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {(!$power && ($level < 2 || $level > 7)) || ($power && $level != 9)} {
        fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
        incr misplaced
      }
    }
  }
}
# Signal wires come with routing, where sign-off holds them to M7. Special
# wires exist from the floorplan on and must all be supply.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} {
        fail "special wire of signal net [$net getName] on [[$box getTechLayer] getName]"
        incr misplaced
      }
    }
  }
}
if {$misplaced == 0} { pass "signal pins and wires on M2 to M7, only supply on M8 and M9, supply pins on M9" }

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks pass"
