# =============================================================================
# eco_vt.tcl : functional setup repair by threshold-voltage swaps on the
#              extracted ECO database
# =============================================================================

# Run through ORFS's run target in the eco variant after eco.tcl, on that
# step's 6_final.odb and 6_final.spef in RESULTS_DIR. ECO_FUNC_SDC is the
# functional mode's SDC.
#
# Why a second step: eco.tcl repairs setup with the resizer, which times
# every net that it changes on wire-load models beside the read SPEF
# (EST-0027). On run signoff-1.1 it upsized two cells on the path from
# egr_ready to egress.egr_data[206] and read +14.0 ps there, and after
# rerouting and extraction the path was at -3.5 ps, as before the repair.
# Placement and global-route estimates for the changed nets, tried on the
# database before the ECO in a slow-corner session like sign-off's, read
# +12.9 and +22.5 ps for the same changes, so no estimate stands in for the
# routed wires here.
#
# A cell of the kit's R, L and SL flavours has the same outline and the same
# pin shapes in the LEF; only the implant layers of its obstruction differ.
# A swap between flavours therefore leaves every wire and every parasitic of
# the extracted database valid, and the timing read here after a swap is the
# timing that extraction of the result gives. No net is routed again.
#
# For each endpoint below the margin in the functional mode at the slow
# corner, the step tries every faster flavour of each combinational cell on
# its worst path, keeps the swap that gains most at that endpoint, and goes
# on until the endpoint meets the margin or no swap gains. A swap that takes
# the worst hold slack of the functional mode below the floor is undone.
# With no endpoint below the margin, the database goes through unchanged.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef
# With the tree marked built, the SDC's port budgets count from the
# register nearest the mean clock arrival, as in sign-off; without it they
# count from the ideal clock edge.
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# Setup margin in ps. This session loads both corners, and the functional
# SDC then picks its reference register over both: on signoff-1.1's database
# the failing path read -3.6 ps here and -3.5 ps in sign-off's slow-corner
# session. The margin covers that difference several times over.
set ::vt_setup_margin 5.0
# Hold floor in ps: the ECO repairs hold to 4 ps, and no swap may take the
# worst hold slack below 3 ps, or below where it already is.
set ::vt_hold_floor 3.0

set ::vt_counts_format "eco_vt: %s: %d slew, %d capacitance, %d hold and %d setup violations; worst hold %.1f ps, worst setup %.1f ps"
proc vt_counts {when} {
  puts [format $::vt_counts_format $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::endpoint_violation_count min] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

proc worst_hold {} {
  sta::time_sta_ui [sta::worst_slack_cmd min]
}

# Worst setup slack at a pin, in ps
proc endpoint_slack {pin} {
  get_property $pin slack_max
}

# Faster flavours of a master, nearest first, that exist and are not barred
proc faster_flavours {master} {
  set name [$master getName]
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
    return {}
  }
  set order {R L SL}
  set found {}
  foreach faster [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    set other [[ord::get_db] findMaster $stem$faster]
    if {$other eq "NULL"} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $stem$faster]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend found $stem$faster
    }
  }
  return $found
}

# Combinational cells of a path's data part, each once, as pairs of the
# timer's instance and the database's. Flip-flops, latches and clock gates
# keep their flavour, which the clock tree was balanced with.
proc path_cells {path_end} {
  set cells {}
  set seen {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set sta_inst [$pin instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(ASYNC_|S?DF|DHL|DLL|ICG)} [$master getName]] || [lsearch -exact $seen $inst] >= 0} {
      continue
    }
    lappend seen $inst
    lappend cells [list $sta_inst $inst]
  }
  return $cells
}

vt_counts "functional mode, extracted"
set start_hold [worst_hold]
set hold_floor [expr {min($::vt_hold_floor, $start_hold)}]

set swaps {}
set report [open $::env(REPORTS_DIR)/7_eco_vt.rpt w]
puts $report "# Threshold-voltage swaps of flow/eco_vt.tcl: cell, master before, master after, endpoint, its slack before and after (ps)"

set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $::vt_setup_margin -sort_by_slack]
puts "eco_vt: [llength $ends] endpoints below $::vt_setup_margin ps in the functional mode"
# The endpoints' pins are kept, since a swap renews the timer's paths.
set end_pins {}
foreach path_end $ends {
  lappend end_pins [get_property $path_end endpoint]
}

foreach pin $end_pins {
  set endpoint [get_full_name $pin]
  set rejected {}
  while {[endpoint_slack $pin] < $::vt_setup_margin} {
    set before [endpoint_slack $pin]
    set path_end [lindex [find_timing_paths -path_delay max -to $pin] 0]
    set best {}
    set best_slack $before
    foreach cell [path_cells $path_end] {
      lassign $cell sta_inst inst
      set master_before [[$inst getMaster] getName]
      foreach candidate [faster_flavours [$inst getMaster]] {
        if {[lsearch -exact $rejected "[$inst getName] $candidate"] >= 0} {
          continue
        }
        replace_cell $sta_inst $candidate
        set slack [endpoint_slack $pin]
        if {$slack > $best_slack + 0.05} {
          set best [list $sta_inst $inst $master_before $candidate]
          set best_slack $slack
        }
        replace_cell $sta_inst $master_before
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best sta_inst inst master_before candidate
    replace_cell $sta_inst $candidate
    set hold [worst_hold]
    if {$hold < $hold_floor} {
      replace_cell $sta_inst $master_before
      lappend rejected "[$inst getName] $candidate"
      puts [format "eco_vt: %s to %s undone, worst hold would fall to %.1f ps" [$inst getName] $candidate $hold]
      continue
    }
    set after [endpoint_slack $pin]
    lappend swaps [$inst getName]
    puts [format "eco_vt: %s %s -> %s, %s %.1f -> %.1f ps" [$inst getName] $master_before $candidate $endpoint $before $after]
    puts $report [format "%s %s %s %s %.1f %.1f" [$inst getName] $master_before $candidate $endpoint $before $after]
  }
  set final [endpoint_slack $pin]
  if {$final < $::vt_setup_margin} {
    puts [format "eco_vt: %s stays at %.1f ps, below the %.1f ps margin" $endpoint $final $::vt_setup_margin]
  }
}
close $report

set swaps [lsort -unique $swaps]
puts "eco_vt: [llength $swaps] cells swapped"
vt_counts "functional mode, after the swaps"

if {[llength $swaps] > 0} {
  # The flow's SDC leaves scan_en free and times both modes' paths at once.
  read_sdc $::env(RESULTS_DIR)/6_final.sdc
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  vt_counts "flow SDC, after the swaps"

  write_db $::env(RESULTS_DIR)/6_final.odb
  # As in eco.tcl: the DEF for the GDS is written before extraction, and
  # without the notch's routing obstructions.
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
  write_verilog $::env(RESULTS_DIR)/6_final_physical.v
  # The wires are those of eco.tcl; the SPEF is extracted again all the same.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  puts "eco_vt: nothing to swap; the ECO's database goes through unchanged"
}
