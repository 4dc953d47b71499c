# =============================================================================
# macro_place.tcl : accumulator banks and group table macros
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} { ord::dbu_to_microns $value }

set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set notch_x [expr {[um [$die xMax]] / 2}]

# Macro instances of one master, sorted by name. The banks' generate indices
# sort bank 0 first, and within a bank the columns in lane order.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

# Origins go on the site grid in x, and in y on the M4 track pitch, which
# keeps the macros' M4 pins on the routing tracks.
set ::site_width 0.054
set ::m4_pitch   0.048
proc snap {value step} { expr {round($value / $step) * $step} }

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Accumulator banks
# =============================================================================

# A bank is two mirrored pairs. In a pair the left macro is mirrored (MY), so
# its pins face the right macro's pins across a shared channel. The channel
# holds the bus registers and the hold buffers of both macros, and its rows
# stay at least 14 um wide after the halos, so that they get taps.
set ::channel 17.28

proc place_bank {macros x_start y} {
  set macro_width [um [[[lindex $macros 0] getMaster] getWidth]]
  set x $x_start
  foreach {left right} $macros {
    place $left $x $y MY
    set x [snap [expr {$x + $macro_width + $::channel}] $::site_width]
    place $right $x $y R0
    set x [snap [expr {$x + $macro_width + $::site_width}] $::site_width]
  }
}

set banks       [macros_of fakeregfile_128x64]
set bank_master [[lindex $banks 0] getMaster]
set bank_height [um [$bank_master getHeight]]
set bank_width  [expr {4 * [um [$bank_master getWidth]] + 2 * $::channel + 4 * $::site_width}]

# Bank 0 along the north edge of the north-west arm, flush with its corner.
set bank0_y [expr {floor(($core_y1 - $bank_height) / $::m4_pitch) * $::m4_pitch}]
place_bank [lrange $banks 0 3] $core_x0 $bank0_y

# Bank 1 along the south edge of the south-east arm, starting just east of
# the inner corner, so that its read bus to the lanes stays short. Rows left
# between it and the east edge must be long enough for taps, or it goes flush.
set bank1_x [snap [expr {$notch_x + 2.0}] $::site_width]
if {$core_x1 - ($bank1_x + $bank_width) < 16.0} {
  set bank1_x [expr {floor(($core_x1 - $bank_width) / $::site_width) * $::site_width}]
}
place_bank [lrange $banks 4 7] $bank1_x $core_y0

# =============================================================================
# Group table
# =============================================================================

# Both table macros sit in the south-west corner by the staging buffer, pins
# facing east to the table logic, with a channel between them for the first
# one's registers and hold buffers.
set tables      [macros_of fakeregfile_64x64]
set table_width [um [[[lindex $tables 0] getMaster] getWidth]]
set x $core_x0
foreach table $tables {
  place $table $x $core_y0 MY
  set x [snap [expr {$x + $table_width + $::channel}] $::site_width]
}
