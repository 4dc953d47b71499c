# =============================================================================
# outline.tcl : the fixed L outline and the utilization of the synthesized
# netlist in it
# =============================================================================

# Environment: SYNTH_ODB (1_synth.odb) and OUTLINE_FILE (written). Sizes in
# um. The die is release 1.1's, a fixed input of the flow since release 1.3:
# the L's bounding box is W x H, and its north-east quarter, W/2 x H/2, is the
# replicator's notch. Sized again from each synthesis, the height would round
# one row step lower for the folded RTL and move every macro and pin of the
# hand-off (specification, section Outline).

set width       219.456
set height      137.160
set margin      2.16

read_db $::env(SYNTH_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Cell and macro area
# =============================================================================

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Count each plain flip-flop as the scan flip-flop that replaces it after the
# floorplan, so that the outline holds the scan netlist.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# =============================================================================
# Outline
# =============================================================================

# The L's core is the core box less the notch.
set core [expr {($width - 2 * $margin) * ($height - 2 * $margin) - $width * $height / 4}]

set x0 $margin
set y0 $margin
set x1 [expr {$width - $margin}]
set y1 [expr {$height - $margin}]
set xn [expr {$width / 2 - $margin}]
set yn [expr {$height / 2 - $margin}]

puts [format "outline: %d flip-flops counted as scan cells" $flops]
puts [format "outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: die %.3f x %.3f um, L core %.1f um2, utilization %.2f%%" \
  $width $height $core [expr {100 * ($cell_area + $macro_area) / $core}]]

# initialize_floorplan builds rows only inside a polygonal core, and takes
# one only with the die given as vertices too.
set out [open $::env(OUTLINE_FILE) w]
puts $out "# Written by outline.tcl from [file tail $::env(SYNTH_ODB)]"
puts $out [format "export DIE_AREA  = 0 0 %.3f 0 %.3f %.3f 0 %.3f" $width $width $height $height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f" \
  $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
close $out
