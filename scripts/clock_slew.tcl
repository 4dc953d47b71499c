# =============================================================================
# clock_slew.tcl : clock pin slew and arrival at one corner
# =============================================================================

# Run as: SLEW_DB=... SLEW_CORNER=TT|SS|FF [SLEW_SPEF=...] openroad -no_init -exit scripts/clock_slew.tcl
# Reads constraints/func.sdc on the built tree. Without a SPEF the wires are
# estimated from placement, with the flow's clock wire RC.

set corner  $::env(SLEW_CORNER)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set limit   60.0

foreach flavor {L R SL} {
  foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz
                 OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz
                 SEQ_%sVT_%s_nldm_220123.lib} {
    read_liberty $library/asap7sc7p5t_[format $group $flavor $corner]
  }
}
read_liberty $library/fakeregfile_128x64.lib
read_liberty $library/fakeregfile_64x64.lib

read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

if {[info exists ::env(SLEW_SPEF)] && $::env(SLEW_SPEF) ne ""} {
  read_spef $::env(SLEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layers {M5 M6}
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# =============================================================================
# Slew at clock sinks
# =============================================================================

# Sinks fall in three groups: flip-flops, clock gates and macro clock pins.
# Each line gives the worst slew and the spread of arrivals in its group.
proc sink_group {pin} {
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  if {[string match fakeregfile* $master]} { return macro }
  if {[string match ICG* $master]} { return gate }
  return flop
}

set groups {}
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew    [get_property $pin slew_max]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend groups [sink_group $pin] [list $slew $arrival [get_full_name $pin]]
}

set over 0
set near {}
dict for {group entries} $groups {
  set worst [lindex [lsort -real -decreasing -index 0 $entries] 0]
  set arrivals [lmap entry $entries {lindex $entry 1}]
  puts [format "clock_slew: %-5s %5d pins  slew max %5.1f ps (%s)  arrival %6.1f to %6.1f ps" \
    $group [llength $entries] [lindex $worst 0] [lindex $worst 2] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  foreach entry $entries {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
    if {[lindex $entry 0] > 0.8 * $limit} {
      lappend near $entry
    }
  }
}

foreach entry [lsort -index 2 [dict get $groups macro]] {
  puts [format "clock_slew: macro pin %-40s slew %5.1f ps  arrival %6.1f ps" [lindex $entry 2] [lindex $entry 0] [lindex $entry 1]]
}
foreach entry [lsort -real -decreasing -index 0 $near] {
  puts [format "clock_slew: near the limit %-40s slew %5.1f ps" [lindex $entry 2] [lindex $entry 0]]
}
puts "clock_slew: corner $corner, $over clock pins over $limit ps"
