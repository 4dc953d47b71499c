# =============================================================================
# floorplan.tcl : notch keep-outs and pin placement
# =============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

set width   [um [$die xMax]]
set height  [um [$die yMax]]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]

# =============================================================================
# Notch
# =============================================================================

# The die is the L's bounding box, and the core rows already stop short of
# the north-east quarter. The replicator owns that quarter, so block every
# cell and every layer over it.
odb::dbBlockage_create $block [dbu $notch_x] [dbu $notch_y] [$die xMax] [$die yMax]

foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu $notch_x] [dbu $notch_y] [$die xMax] [$die yMax]
}

# =============================================================================
# Pins
# =============================================================================

set ::pin_length 0.192

# Nearest routing track of a layer, across its preferred direction.
proc on_track {layer_name value} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set origin [um [lindex $tracks 0]]
  set pitch  [expr {[um [lindex $tracks 1]] - $origin}]
  expr {$origin + round(($value - $origin) / $pitch) * $pitch}
}

# Ports in the order given, bus bits in index order.
proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    lappend names {*}$bits
  }
  return $names
}

# Spread pins over a vertical edge at x, from y_low to y_high, on horizontal
# layers taken in turn, each on its own track. On the west edge the pins run
# east from x, on the notch edge they run west up to x.
proc place_vertical_edge {names layers x y_low y_high edge} {
  set tech  [ord::get_db_tech]
  set count [llength $names]
  set step  [expr {($y_high - $y_low) / $count}]
  set x_center [expr {$edge eq "west" ? $x + $::pin_length / 2 : $x - $::pin_length / 2}]
  set i 0
  foreach name $names {
    set layer  [$tech findLayer [lindex $layers [expr {$i % [llength $layers]}]]]
    set y [on_track [$layer getName] [expr {$y_low + ($i + 0.5) * $step}]]
    set thickness [um [$layer getWidth]]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x_center $y] \
      -pin_size [list $::pin_length $thickness]
    incr i
  }
}

# Spread pins over the south edge from x_low to x_high on a vertical layer.
proc place_south_edge {names layer_name x_low x_high} {
  set tech   [ord::get_db_tech]
  set layer  [$tech findLayer $layer_name]
  set step   [expr {($x_high - $x_low) / [llength $names]}]
  set i 0
  foreach name $names {
    set x [on_track $layer_name [expr {$x_low + ($i + 0.5) * $step}]]
    place_pin -pin_name $name -layer $layer_name -location [list $x [expr {$::pin_length / 2}]] \
      -pin_size [list [um [$layer getWidth]] $::pin_length]
    incr i
  }
}

# Ingress on the west edge, between the table macros in the south-west corner
# and bank 0 in the north-west corner. The credit return sits with its link.
set core         [$block getCoreArea]
set table_height [um [[[ord::get_db] findMaster fakeregfile_64x64] getHeight]]
set bank_height  [um [[[ord::get_db] findMaster fakeregfile_128x64] getHeight]]
set west_low     [expr {[um [$core yMin]] + $table_height + 2.0}]
set west_high    [expr {[um [$core yMax]] - $bank_height - 2.0}]

set ingress [port_list {ing_valid ing_first ing_type ing_format ing_count ing_source ing_group ing_data
                        ing_credit ing_link_up}]
place_vertical_edge $ingress {M4} 0.0 $west_low $west_high west

# Egress on the notch's inner edge, facing the replicator, on M4 and M6.
set egress [port_list {egr_link_up egr_valid egr_ready egr_first egr_last egr_kind egr_format egr_count
                       egr_source egr_group egr_data}]
place_vertical_edge $egress {M4 M6} $notch_x [expr {$notch_y + 2.0}] [expr {$height - 2.0}] notch

# Clock, reset and scan on the south edge below the inner corner, clock in
# the middle.
set south [concat [port_list {scan_in}] [port_list {rst_n clk scan_en}] [port_list {scan_out}]]
place_south_edge $south M5 [expr {$notch_x - 24.0}] [expr {$notch_x - 4.0}]
