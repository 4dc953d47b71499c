# =============================================================================
# eco.tcl : scan enable slew, scan_out buffers, egr_data reroute
# =============================================================================

# Run through ORFS's run target in the eco variant: ECO_SOURCE is the base
# variant's results folder, RESULTS_DIR the eco one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Final database
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(ECO_SOURCE)/6_final.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Cells before the ECO
remove_fillers
foreach inst [$block getInsts] {
  set master_before($inst) [$inst getMaster]
}

global_route -start_incremental

# =============================================================================
# Scan enable tree
# =============================================================================

# Hold repair at global routing hung buffers on the scan_en tree after its
# last slew repair. The tree is every net from the port through buffers and
# inverters; repair_design may buffer only those nets.
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $found
}
set scan_tree [lmap net [tree_nets [[$block findBTerm scan_en] getNet]] {$net getName}]
puts "eco: scan_en tree of [llength $scan_tree] nets"

set_dont_touch [get_nets *]
unset_dont_touch [get_nets $scan_tree]
repair_design -slew_margin 20
unset_dont_touch [get_nets *]

# =============================================================================
# Scan out buffers
# =============================================================================

# Scan stitching moved each scan_out port onto its chain's last QN net. A
# port still hanging on a flip-flop gets a buffer of its own beside the pin.
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set qn_net [$bterm getNet]
  set flop_driven 0
  foreach iterm [$qn_net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set flop_driven 1
    }
  }
  if {!$flop_driven} {
    continue
  }
  set index [regsub -all {\D} [$bterm getName] {}]
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_buffered_$index"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $qn_net
  [$buffer findITerm Y] connect $port_net
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$core yMin]
  $buffer setPlacementStatus PLACED
  puts "eco: [$bterm getName] buffered from [$qn_net getName]"
}

# =============================================================================
# New cells only
# =============================================================================

# Cells that are neither new nor resized are locked while the new ones are
# legalized; fillers are out, so the rows have room.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  if {[info exists master_before($inst)] && $master_before($inst) eq [$inst getMaster]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells new or resized"

detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# =============================================================================
# Rerouting
# =============================================================================

# Every net on a new or resized cell loses its wires, and so does
# egr_data[49], whose wire met the notch obstruction on M4. The whole
# scan_en tree is rerouted too: with only its repaired nets rerouted, the
# router stopped on an untouched branch pin without access (DRT-1231).
set reroute [list [$block findNet {egr_data[49]}]]
foreach name $scan_tree {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend reroute $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend reroute $net
    }
  }
}
set reroute [lsort -unique $reroute]
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $reroute] nets to reroute"

global_connect
source $::env(FASTROUTE_TCL)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# =============================================================================
# Results
# =============================================================================

write_db $::env(RESULTS_DIR)/6_final.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# The DEF for the GDS goes without the notch's routing obstructions, as the
# flow's own final DEF does.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def

report_design_area
