# =============================================================================
# release_eco.tcl : release 1.2 group release added to release 1.1's layout
# =============================================================================

# Run through ORFS's run target in the release variant. ECO_SOURCE is
# release 1.1's sign-off results folder, RELEASE_PATCH_TCL the patch cells
# that flow/release_patch.py lists and ECO_FUNC_SDC the functional SDC. Cells are only added: no cell of
# release 1.1 is moved, removed or resized.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start_seconds [clock seconds]

read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RELEASE_PATCH_TCL)

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Release 1.1's registers and placement
# =============================================================================

# Registers go by their RTL name, without the escapes and the cell suffix
# that synthesis adds.
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set key [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]
    set register($key) $inst
  }
}

proc register {key} {
  if {![info exists ::register($key)]} {
    error "release_eco: no register $key"
  }
  return $::register($key)
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "release_eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "release_eco: net $name exists"
  }
  return $net
}

# Release 1.1's nets on functional paths within 50 ps of failing setup at
# SS keep their wires, unless a pin of theirs changes. In the fourth trial
# the wires of cells beside new ones were all routed again, and the
# egr_ready path to egress.egr_data[73] went from +8.4 to +4.6 ps.
read_spef $::env(ECO_SOURCE)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
foreach path_end [find_timing_paths -path_delay max -slack_max 50 -group_path_count 100000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set critical([[$iterm getNet] getName]) 1
    }
  }
}
puts "release_eco: [array size critical] nets on paths within 50 ps of failing setup keep their wires"
read_sdc $::env(ECO_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]

remove_fillers
global_route -start_incremental

foreach inst [$block getInsts] {
  set start_location([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
  set start_net([$net getName]) 1
}

# =============================================================================
# New flip-flops
# =============================================================================

# Each takes the clock leaf and scan enable of a flip-flop of its own
# register group, so that it sits behind the same clock gate.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set new_flops {}

proc new_flop {name key beside} {
  set inst [odb::dbInst_create $::block $::flop_master $name]
  set qn [new_net "release_eco.$key.qn"]
  [$inst findITerm CLK] connect [pin_net $beside CLK]
  [$inst findITerm SE] connect [pin_net $beside SE]
  [$inst findITerm QN] connect $qn
  set ::register($key) $inst
  lappend ::new_flops $inst
  return $inst
}

for {set entry 0} {$entry < 12} {incr entry} {
  new_flop "ingress.entry\\\[$entry\\\].release_flag\$_DFF_P_" "ingress.entry\[$entry\].release_flag" \
    [register "ingress.entry\[$entry\].group\[0\]"]
}
new_flop "ingress.flit_release\$_DFFE_PP_" ingress.flit_release [register "ingress.flit_type\[0\]"]
new_flop "table_unit.decision\\\[7\\\]\$_DFF_P_" "table_unit.decision\[7\]" [register "table_unit.decision\[5\]"]

# =============================================================================
# Patch boundary
# =============================================================================

# Inputs, by port bit
proc bind_input {port index net} {
  set ::patch_net(input,$port,$index) $net
}

proc bind_register_bus {port key width {pin QN} {first 0}} {
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    bind_input $port $bit [pin_net [register "$key\[$bit\]"] $pin]
  }
}

bind_register_bus port_group_n ingress.port_group 32
bind_register_bus port_data_n  ingress.port_data 32
bind_register_bus port_type_n  ingress.port_type 2
for {set bit 0} {$bit < 6} {incr bit} {
  set slot_net [$block findNet "ingress.port_slot\\\[$bit\\\]"]
  if {$slot_net eq "NULL"} {
    error "release_eco: no net ingress.port_slot\[$bit\]"
  }
  bind_input port_slot $bit $slot_net
}
bind_register_bus queue_read_n ingress.queue_read 4
for {set entry 0} {$entry < 12} {incr entry} {
  bind_input queue_release_n $entry [pin_net [register "ingress.entry\[$entry\].release_flag"] QN]
}
bind_input issue_n 0 [pin_net [register ingress.issue] QN]
bind_input flit_release_n 0 [pin_net [register ingress.flit_release] QN]

bind_input rst_n 0 [pin_net [register reset.rst] QN]
bind_input decide_stage_n 0 [pin_net [register table_unit.decide_stage] QN]
bind_input decided_n 0 [pin_net [register table_unit.decided] QN]
bind_input complete_n 0 [pin_net [register table_unit.complete] QN]
bind_input complete_d 0 [pin_net [register table_unit.complete] D]
bind_register_bus decision_n table_unit.decision 7 QN 1
bind_register_bus decision_d table_unit.decision 6 D 1

bind_register_bus flit_type_n  ingress.flit_type 2
bind_register_bus flit_slot_n  ingress.flit_slot 6
bind_register_bus flit_group_n ingress.flit_group 32
set tag_macro [$block findInst table_unit.tag_table.macro]
for {set bit 0} {$bit < 32} {incr bit} {
  bind_input tag_group $bit [pin_net $tag_macro "rdata_out\[$bit\]"]
}
bind_register_bus valid_n table_unit.entry_valid 64
bind_register_bus valid_d table_unit.entry_valid 64 D
bind_register_bus open_groups_n registers.open_groups 7
bind_register_bus open_groups_d registers.open_groups 7 D

# Outputs, by port bit: the pins that each one drives
proc bind_output {port index args} {
  lappend ::patch_loads($port,$index) {*}$args
}

for {set entry 0} {$entry < 12} {incr entry} {
  bind_output port_release 0 [[register "ingress.entry\[$entry\].release_flag"] findITerm D]
}
bind_output flit_release_d 0 [[register ingress.flit_release] findITerm D]
bind_output release_decision_d 0 [[register "table_unit.decision\[7\]"] findITerm D]
for {set bit 1} {$bit <= 6} {incr bit} {
  bind_output decision_d_eco $bit [[register "table_unit.decision\[$bit\]"] findITerm D]
}
bind_output complete_d_eco 0 [[register table_unit.complete] findITerm D]
for {set bit 0} {$bit < 64} {incr bit} {
  bind_output valid_d_eco $bit [[register "table_unit.entry_valid\[$bit\]"] findITerm D]
}
for {set bit 0} {$bit < 7} {incr bit} {
  bind_output open_groups_d_eco $bit [[register "registers.open_groups\[$bit\]"] findITerm D]
}

# The key select feeds the flit queue's group registers. The hash of
# port_group and the scan path stay on the port_group register.
for {set bit 0} {$bit < 32} {incr bit} {
  for {set entry 0} {$entry < 12} {incr entry} {
    bind_output port_key $bit [[register "ingress.entry\[$entry\].group\[$bit\]"] findITerm D]
  }
}

# Every load of release 1.1's port_slot takes the selected slot.
for {set bit 0} {$bit < 6} {incr bit} {
  foreach iterm [$patch_net(input,port_slot,$bit) getITerms] {
    if {[$iterm isInputSignal]} {
      bind_output port_slot_eco $bit $iterm
    }
  }
}

# =============================================================================
# Patch cells
# =============================================================================

set patch_insts {}
set cell_index 0
foreach cell $::patch_cells {
  lassign $cell master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "release_eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master "release_eco.cell_$cell_index"]
  incr cell_index
  lappend patch_insts $inst
  foreach {pin bit} $pins {
    lassign $bit kind port index
    switch $kind {
      input {
        set net $patch_net(input,$port,$index)
      }
      wire {
        if {![info exists patch_net(wire,$port)]} {
          set patch_net(wire,$port) [new_net "release_eco.$port"]
        }
        set net $patch_net(wire,$port)
      }
      output {
        if {![info exists patch_net(output,$port,$index)]} {
          set patch_net(output,$port,$index) [new_net "release_eco.$port\_$index"]
        }
        set net $patch_net(output,$port,$index)
      }
    }
    [$inst findITerm $pin] connect $net
  }
}

# Loads move onto the patch outputs.
set moved_from {}
foreach key [array names patch_loads] {
  lassign [split $key ,] port index
  if {![info exists patch_net(output,$port,$index)]} {
    error "release_eco: the patch has no output $port\[$index\]"
  }
  foreach iterm $patch_loads($key) {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend moved_from $old
      $iterm disconnect
    }
    $iterm connect $patch_net(output,$port,$index)
  }
}
puts "release_eco: [llength $patch_insts] patch cells and [llength $new_flops] flip-flops"

# =============================================================================
# Placement
# =============================================================================

# Each new cell starts at the mean of the cells that it connects to, new
# cells included after the first pass, and is then legalized into free
# sites with every cell of release 1.1 locked.
set new_insts [concat $new_flops $patch_insts]
foreach inst $new_insts {
  set is_new($inst) 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([info exists is_new($neighbour)] && ![info exists placed($neighbour)])} {
          continue
        }
        lassign [centre $neighbour] neighbour_x neighbour_y
        incr x $neighbour_x
        incr y $neighbour_y
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x / $count - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y / $count - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set placed($inst) 1
  }
}
foreach inst $new_insts {
  if {![info exists placed($inst)]} {
    error "release_eco: [$inst getName] connects to nothing placed"
  }
}

# =============================================================================
# Repairs
# =============================================================================

# Slew, capacitance, fanout and setup of the new nets on placement
# estimates. Release 1.1's cells and nets are untouchable, so only new cells
# are sized and only new nets buffered.
proc hold_release_1_1 {flag} {
  foreach inst [$::block getInsts] {
    if {[info exists ::start_location([$inst getName])]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$::block getNets] {
    if {[info exists ::start_net([$net getName])]} {
      $net setDoNotTouch $flag
    }
  }
}

hold_release_1_1 1
estimate_parasitics -placement
repair_design -verbose

# Setup of the new paths in the functional mode. The compare that selects
# the data word's slot ends on the issue path, which missed by 37.1 ps in
# the second trial with the patch's own mapping.
set ::clock_tree_built 1
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 25 -max_passes 20 -verbose
read_sdc $::env(ECO_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]
hold_release_1_1 0

# =============================================================================
# Scan
# =============================================================================

# Chains are traced back from each flip-flop's SI through buffers, to the
# flip-flop or scan_in port ahead of it.
proc scan_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "release_eco: scan net [$net getName] has no driver"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [pin_net $driver A]
  }
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists is_new($inst)]} {
    set next([scan_source [pin_net $inst SI]]) $inst
  }
}
set chains {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match scan_in* $port]} {
    continue
  }
  set members {}
  set at $port
  while {[info exists next($at)]} {
    set at $next($at)
    lappend members $at
  }
  set chain_members($port) $members
  lappend chains [list $port [llength $members]]
}
set chains [lsort -integer -index 1 [lsort -dictionary -index 0 $chains]]
puts "release_eco: [llength $chains] chains of [lindex $chains 0 1] to [lindex $chains end 1] flip-flops"
if {[llength $chains] < [llength $new_flops]} {
  error "release_eco: [llength $new_flops] new flip-flops for [llength $chains] chains"
}

# The shortest chains take one flip-flop each, which goes in ahead of the
# nearest flip-flop of its chain. Pairs are taken nearest first.
set open_chains [lrange $chains 0 [expr {[llength $new_flops] - 1}]]
set pairs {}
foreach flop $new_flops {
  lassign [centre $flop] x y
  foreach chain $open_chains {
    set port [lindex $chain 0]
    set best ""
    set best_distance 0
    foreach member $chain_members($port) {
      lassign [centre $member] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $member
        set best_distance $distance
      }
    }
    lappend pairs [list $best_distance $flop $port $best]
  }
}
set scan_loads {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance flop port member
  if {[info exists stitched($flop)] || [info exists chain_taken($port)]} {
    continue
  }
  set stitched($flop) 1
  set chain_taken($port) 1
  set scan_net [pin_net $member SI]
  lappend moved_from $scan_net
  [$member findITerm SI] disconnect
  [$member findITerm SI] connect [pin_net $flop QN]
  [$flop findITerm SI] connect $scan_net
  lappend scan_loads [$member findITerm SI] [$flop findITerm SI]
  puts [format "release_eco: %s joins %s ahead of %s, %.1f um away" [$flop getName] $port [$member getName] \
    [ord::dbu_to_microns $distance]]
}

# A new scan link whose hold slack on placement estimates is under 20 ps
# takes a buffer. Without one, two links of the first trial missed hold at
# FF by 3.8 and 2.7 ps in sign-off. The estimates read up to 9 ps above the
# extracted slack, which on the fifth trial, at a 12 ps threshold, left an
# unbuffered link at +3.3 ps.
set link_buffer [$db findMaster BUFx2_ASAP7_75t_R]
estimate_parasitics -placement
set link_count 0
foreach load $scan_loads {
  set load_inst [$load getInst]
  set slack [get_property [get_pins "[$load_inst getName]/SI"] slack_min]
  if {$slack >= 20} {
    continue
  }
  set net [$load getNet]
  set buffer [odb::dbInst_create $block $link_buffer "release_eco.scan_buffer_$link_count"]
  set buffered [new_net "release_eco.scan_link_$link_count"]
  incr link_count
  $load disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $load connect $buffered
  $buffer setLocation {*}[$load_inst getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "release_eco: %s/SI buffered, %.1f ps of hold slack" [$load_inst getName] $slack]
}

set locked {}
set new_insts {}
foreach inst [$block getInsts] {
  if {[info exists start_location([$inst getName])]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    set is_new($inst) 1
    lappend new_insts $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_location($name)] && [$inst getLocation] ne $start_location($name)} {
    puts "release_eco: [$inst getName] moved"
    incr moved
  }
}
if {$moved > 0} {
  error "release_eco: $moved cells of release 1.1 moved"
}

# =============================================================================
# Rerouting
# =============================================================================

# Nets on new cells and nets that lost a load lose their wires, and so do
# the nets of cells within 1 um of a new cell, whose access points a new
# cell can take, and nets cut over their own pins (flow/cut_nets.tcl).
set reach [ord::microns_to_dbu 1.0]
set reroute $moved_from
set neighbours {}
foreach inst [$block getInsts] {
  if {[info exists is_new($inst)]} {
    lappend neighbours $inst
    continue
  }
  set box [$inst getBBox]
  foreach other $new_insts {
    set near [$other getBBox]
    if {[$box xMin] <= [$near xMax] + $reach && [$box xMax] >= [$near xMin] - $reach &&
        [$box yMin] <= [$near yMax] + $reach && [$box yMax] >= [$near yMin] - $reach} {
      lappend neighbours $inst
      break
    }
  }
}
foreach inst $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[info exists is_new($inst)] || ![info exists critical([$net getName])]} {
      lappend reroute $net
    }
  }
}
set reroute [lsort -unique $reroute]
source [file join [file dirname [info script]] cut_nets.tcl]
set cut_nets [nets_cut_over_pins $block $reroute]
foreach net $cut_nets {
  puts "release_eco: [$net getName] is cut on a gcell line over its own pin"
}
set reroute [concat $reroute $cut_nets]
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "release_eco: [llength $reroute] nets to reroute, [llength $neighbours] cells new or beside a new one"

global_connect
source $::env(FASTROUTE_TCL)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_release_congestion.rpt

# The notch edge keeps M3 and M5 off their last tracks while routing, as in
# release 1.1's ECO (flow/eco.tcl).
set die [$block getDieArea]
set edge_keepouts {}
foreach layer {M3 M5} {
  set notch {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    error "release_eco: no $layer obstruction over the notch"
  }
  lappend edge_keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {[$notch xMin] - [ord::microns_to_dbu 0.108]}] [$notch yMin] [$notch xMin] [$notch yMax]]
}

detailed_route -output_drc $::env(REPORTS_DIR)/7_release_drc.rpt -droute_end_iter 64 -verbose 1
foreach keepout $edge_keepouts {
  odb::dbObstruction_destroy $keepout
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# =============================================================================
# Results
# =============================================================================

write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_verilog $::env(RESULTS_DIR)/6_final_physical.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(ECO_FUNC_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/7_release_eco.rpt w]
puts $report [format "cells added      %d" [llength $new_insts]]
puts $report [format "flip-flops added %d" [llength $new_flops]]
puts $report [format "nets rerouted    %d" [llength $reroute]]
puts $report [format "wall time        %.1f min" [expr {([clock seconds] - $start_seconds) / 60.0}]]
puts $report [format "worst setup      %.1f ps, functional mode, flow's extraction" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "worst hold       %.1f ps, functional mode, flow's extraction" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
puts "release_eco: [llength $new_insts] cells added, [llength $reroute] nets rerouted"
