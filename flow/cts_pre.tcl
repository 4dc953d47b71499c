# =============================================================================
# cts_pre.tcl : unhook the SRAM clock pins before the tree
# =============================================================================

proc um {value} { ord::dbu_to_microns $value }

# The tree builder puts every macro clock pin on a macro tree of its own and
# clocks the SRAMs far ahead of their registers. The pins are unhooked here,
# and cts_post.tcl hangs them back on the bank gates through one buffer each.
set ::macro_clocks {}
set pins_of_net {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm rclk] getNet]
  lappend ::macro_clocks [$inst getName] [$net getName]
  dict lappend pins_of_net [$net getName] [[$inst findITerm rclk] getBBox]
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

puts "cts_pre: [expr {[llength $::macro_clocks] / 2}] macros taken off the clock nets"

# =============================================================================
# Bank gates
# =============================================================================

# Placement leaves a bank's gate where its enable logic pulls it, up to 60 um
# from the macros, and an ICGx1 drives the macro buffers at over 250 ps of
# slew even from beside them. Each gate is moved to the middle of its macros'
# clock pins and upsized before the tree is built; legalization puts it in
# the nearest free row.
set block     [ord::get_db_block]
set gate_cell [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
dict for {net_name boxes} $pins_of_net {
  set x 0
  set y 0
  foreach box $boxes {
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $boxes]}]
  set y [expr {$y / [llength $boxes]}]
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
      $gate swapMaster $gate_cell
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      puts [format "cts_pre: %s is %s at (%.2f, %.2f)" [$gate getName] [$gate_cell getName] [um $x] [um $y]]
    }
  }
}
