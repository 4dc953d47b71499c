# =============================================================================
# spare_cells.tcl : spare cell groups on a regular grid over the rows of the L
# =============================================================================

# Sourced by global_place_post.tcl after global placement, before the scan
# chains are stitched, so that the spare flip-flops join the chains like any
# other flip-flop. The specification, section Spare cells, gives the grid,
# the mix and the rules that this script follows:
#   - one group on each grid point of a regular grid over the core's bounding
#     box, without the points inside the notch; a point whose rows are taken
#     by a macro, its halo or a keep-out moves to the nearest free sites;
#   - every input of a spare gate tied low by its group's tie cell, every
#     output left open;
#   - spare gates and tie cells LOCKED (FIXED in DEF) and dont_touch; spare
#     flip-flops FIRM and free, clocked from the ungated register clock, SE on scan_en and D
#     tied low, with SI and QN left to the chain stitching.
# Rows, blockages, fixed cells, the ungated clock net and the scan enable
# net are all found by query. The grid, every spare and the worst distance
# from a row site to its nearest group go to spare_cells.rpt in the
# flow's report folder.

namespace eval spare_cells {
  # Grid pitch target in um. The grid divides the core's bounding box into
  # equal steps no longer than this.
  variable pitch 19.0

  # Cells of a group, one list a row: the row of the grid point (0), the
  # one above (1) and the one below (-1). Each entry is a kind, its master
  # and a count.
  variable rows {
    0  {{sdfh SDFHx1_ASAP7_75t_L 2}}
    1  {{nand2 NAND2x2_ASAP7_75t_SL 2} {nor2 NOR2x2_ASAP7_75t_SL 2} {xnor2 XNOR2x2_ASAP7_75t_SL 1}}
    -1 {{inv INVx2_ASAP7_75t_SL 2} {buf BUFx4_ASAP7_75t_SL 1} {and2 AND2x2_ASAP7_75t_SL 1}
        {or2 OR2x2_ASAP7_75t_SL 1} {ao22 AO22x2_ASAP7_75t_SL 1} {oa21 OA21x2_ASAP7_75t_SL 1}
        {tielo TIELOx1_ASAP7_75t_SL 1}}
  }

  # Largest distance in um from a group's grid point to a site that a cell
  # of the group may take, before the stage gives up.
  variable reach 12.0
}

proc spare_cells::um {value} { ord::dbu_to_microns $value }
proc spare_cells::dbu {value} { ord::microns_to_dbu $value }

# =============================================================================
# Queries
# =============================================================================

# The net that clocks the registers outside every clock gate: the CLK net of
# the flip-flops whose clock walks up to a port through buffers only. Before
# the tree is built that is the clock port's own net. It must be one net.
proc spare_cells::ungated_clock_net {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set walk $net
    set gated 0
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver ""
      foreach iterm [$walk getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gated 1
        break
      }
      set walk [[$driver findITerm A] getNet]
    }
    if {!$gated && [llength [$walk getBTerms]] > 0} {
      dict incr found [$net getName]
    }
  }
  if {[dict size $found] != 1} {
    error "spare_cells: the ungated register clock is not one net: $found"
  }
  set name [lindex [dict keys $found] 0]
  puts "spare_cells: ungated register clock $name, [dict get $found $name] flip-flops"
  return [$block findNet $name]
}

# The scan enable nets: the SE net of every scan flip-flop, with its
# location. Timing-driven placement buffers scan_en, so a spare flip-flop
# takes the net of its nearest scan flip-flop, a leaf of that buffer tree.
# Every such net must reach the scan_en port through buffers only.
proc spare_cells::scan_enable_leaves {block} {
  set leaves {}
  set traced {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {![dict exists $traced [$net getName]]} {
      set walk $net
      for {set depth 0} {$depth < 32 && [llength [$walk getBTerms]] == 0} {incr depth} {
        set driver ""
        foreach iterm [$walk getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
          error "spare_cells: SE net [$net getName] is not a buffered scan_en"
        }
        set walk [[$driver findITerm A] getNet]
      }
      if {[$walk getName] ne "scan_en"} {
        error "spare_cells: SE net [$net getName] comes from [$walk getName], not scan_en"
      }
      dict set traced [$net getName] 1
    }
    lassign [[$inst findITerm SE] getAvgXY] -> x y
    lappend leaves [list $x $y $net]
  }
  puts "spare_cells: [dict size $traced] scan enable nets"
  return $leaves
}

proc spare_cells::nearest_leaf {leaves x y} {
  set best ""
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf lx ly net
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$d < $best_distance} {
      set best_distance $d
      set best $net
    }
  }
  return $best
}

# The supply nets by signal type. There must be one of each.
proc spare_cells::supply_nets {block} {
  set supplies {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      if {[dict exists $supplies $type]} {
        error "spare_cells: more than one $type net"
      }
      dict set supplies $type $net
    }
  }
  if {[dict size $supplies] != 2} {
    error "spare_cells: no power or no ground net"
  }
  return $supplies
}

# Free intervals of every row, in dbu: the row less its fixed cells and the
# placement blockages over it. Each entry is y, height, orientation, site
# width and a sorted list of {x_low x_high} intervals.
proc spare_cells::free_rows {block} {
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$inst getHalo] ne "NULL"} {
        set halo [$inst getHalo]
        lappend taken [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set cuts {}
    foreach t $taken {
      lassign $t xa ya xb yb
      if {$ya < $y1 && $yb > $y0 && $xa < [$box xMax] && $xb > [$box xMin]} {
        lappend cuts [list $xa $xb]
      }
    }
    set intervals [subtract [list [list [$box xMin] [$box xMax]]] $cuts]
    lappend rows [list $y0 [expr {$y1 - $y0}] [$row getOrient] [[$row getSite] getWidth] [$box xMin] $intervals]
  }
  return $rows
}

# Intervals less cuts; both are lists of {low high}.
proc spare_cells::subtract {intervals cuts} {
  foreach cut $cuts {
    lassign $cut ca cb
    set kept {}
    foreach interval $intervals {
      lassign $interval a b
      if {$cb <= $a || $ca >= $b} {
        lappend kept $interval
        continue
      }
      if {$ca > $a} {
        lappend kept [list $a $ca]
      }
      if {$cb < $b} {
        lappend kept [list $cb $b]
      }
    }
    set intervals $kept
  }
  lsort -integer -index 0 $intervals
}

# =============================================================================
# Placement of one cell
# =============================================================================

# The legal position nearest (x, y) for a cell of the given width (dbu): a
# site of a row whose free interval holds the cell whole. Returns the index
# of the row and x, or {} when nothing lies within reach.
proc spare_cells::nearest_site {rows x y width {reach_um ""}} {
  variable reach
  set limit [dbu [expr {$reach_um eq "" ? $reach : $reach_um}]]
  set best {}
  set best_cost Inf
  set index 0
  foreach row $rows {
    lassign $row y0 height orient site origin intervals
    set dy [expr {abs($y0 + $height / 2 - $y)}]
    if {$dy > $limit} {
      incr index
      continue
    }
    foreach interval $intervals {
      lassign $interval a b
      if {$b - $a < $width} {
        continue
      }
      # Lower-left x on the site grid, as near as the interval allows
      set want [expr {$x - $width / 2}]
      set low  [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
      set high [expr {$origin + (($b - $width - $origin) / $site) * $site}]
      if {$high < $low} {
        continue
      }
      set at [expr {$origin + round(double($want - $origin) / $site) * $site}]
      set at [expr {max($low, min($high, $at))}]
      set cost [expr {abs($at + $width / 2 - $x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index $at]
      }
    }
    incr index
  }
  if {$best_cost > $limit} {
    return {}
  }
  return $best
}

# Take [x, x + width) out of row index's free intervals.
proc spare_cells::occupy {rowsVar index x width} {
  upvar $rowsVar rows
  set row [lindex $rows $index]
  set intervals [subtract [lindex $row 5] [list [list $x [expr {$x + $width}]]]]
  lset rows $index 5 $intervals
}

# =============================================================================
# Grid
# =============================================================================

# Grid points over the core's bounding box in equal steps no longer than the
# pitch, one at the centre of each cell of the grid. A point keeps its group
# while a free site lies within half a step of it, so that the points in the
# notch drop out and those on a macro, a halo or the notch edge stay.
proc spare_cells::grid {block rows} {
  variable pitch
  set core [$block getCoreArea]
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]
  set x1 [um [$core xMax]]
  set y1 [um [$core yMax]]
  set nx [expr {int(ceil(($x1 - $x0) / $pitch))}]
  set ny [expr {int(ceil(($y1 - $y0) / $pitch))}]
  set px [expr {($x1 - $x0) / $nx}]
  set py [expr {($y1 - $y0) / $ny}]
  set half [expr {min($px, $py) / 2}]

  set points {}
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set x [expr {$x0 + ($i + 0.5) * $px}]
      set y [expr {$y0 + ($j + 0.5) * $py}]
      if {[nearest_site $rows [dbu $x] [dbu $y] [dbu 0.5] $half] ne {}} {
        lappend points [list $x $y]
      }
    }
  }
  list $px $py $points
}

# =============================================================================
# Distance from the rows to the groups
# =============================================================================

# Worst distance in um from a row site's centre to the nearest group centre.
# Every row is sampled at every fifth site and at both ends of each free
# interval. The own spare check measures every site of the final database.
proc spare_cells::worst_distance {rows centres} {
  set worst 0.0
  set where {}
  foreach row $rows {
    lassign $row y0 height orient site origin intervals
    set y [um [expr {$y0 + $height / 2}]]
    set near {}
    foreach centre $centres {
      lassign $centre cx cy
      if {abs($cy - $y) < 30.0} {
        lappend near $cx [expr {($cy - $y) * ($cy - $y)}]
      }
    }
    foreach interval $intervals {
      lassign $interval a b
      set step [expr {5 * $site}]
      set xs {}
      for {set x [expr {$a + $site / 2}]} {$x < $b} {incr x $step} {
        lappend xs $x
      }
      lappend xs [expr {$b - $site / 2}]
      foreach x $xs {
        set xu [um $x]
        set best Inf
        foreach {cx dy2} $near {
          set d2 [expr {($cx - $xu) * ($cx - $xu) + $dy2}]
          if {$d2 < $best} {
            set best $d2
          }
        }
        set d [expr {sqrt($best)}]
        if {$d > $worst} {
          set worst $d
          set where [list $xu $y]
        }
      }
    }
  }
  list $worst $where
}

# =============================================================================
# Stage
# =============================================================================

proc spare_cells::run {} {
  variable rows
  set db    [ord::get_db]
  set block [ord::get_db_block]

  set clock_net  [ungated_clock_net $block]
  set leaves     [scan_enable_leaves $block]
  set supplies   [supply_nets $block]
  set free       [free_rows $block]
  lassign [grid $block $free] px py points
  puts [format "spare_cells: grid %.3f x %.3f um, %d points" $px $py [llength $points]]

  set report_lines {}
  lappend report_lines "# Spare cells: written by flow/spare_cells.tcl after global placement."
  lappend report_lines "# Lengths in um; a spare line gives name, master, group and its lower-left corner and orientation."
  lappend report_lines [format "pitch %.3f %.3f" $px $py]
  lappend report_lines "clock [$clock_net getName]"

  set centres {}
  set group 0
  set cells 0
  foreach point $points {
    lassign $point gx gy
    set name [format "spare_g%02d" $group]
    set placed {}

    # The row of the grid point: the free row whose middle lies nearest.
    set start [nearest_site $free [dbu $gx] [dbu $gy] [dbu 1.5]]
    if {$start eq {}} {
      error [format "spare_cells: no free row within reach of grid point (%.2f, %.2f)" $gx $gy]
    }
    set base_row [lindex $free [lindex $start 0]]
    set row_height [lindex $base_row 1]
    set row_middle [expr {[lindex $base_row 0] + $row_height / 2}]

    dict for {offset entries} $rows {
      # The row's cells side by side, centred on the grid point.
      set masters {}
      foreach entry $entries {
        lassign $entry kind master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "spare_cells: no master $master_name"
        }
        for {set k 1} {$k <= $count} {incr k} {
          lappend masters [list ${kind}_$k $master]
        }
      }
      set total 0
      foreach entry $masters {
        incr total [[lindex $entry 1] getWidth]
      }
      # One free stretch holds the whole row, so that a macro or a tap never
      # splits the group.
      set y [expr {$row_middle + $offset * $row_height}]
      set site [nearest_site $free [dbu $gx] $y $total]
      if {$site eq {}} {
        error [format "spare_cells: no free stretch of %.3f um for %s near (%.2f, %.2f)" [um $total] $name $gx $gy]
      }
      lassign $site index at
      set row [lindex $free $index]
      foreach entry $masters {
        lassign $entry suffix master
        set inst [odb::dbInst_create $block $master ${name}_$suffix]
        $inst setOrient [lindex $row 2]
        $inst setLocation $at [lindex $row 0]
        lappend placed $inst
        incr at [$master getWidth]
      }
      occupy free $index [lindex $site 1] $total
    }

    # Supplies first: global_connect skips a dont_touch instance.
    foreach inst $placed {
      foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          $iterm connect [dict get $supplies $type]
        }
      }
    }

    # Ties, clock and scan enable
    set tie ""
    foreach inst $placed {
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        set tie $inst
      }
    }
    set tie_net [odb::dbNet_create $block ${name}_tielo]
    [$tie findITerm L] connect $tie_net
    foreach inst $placed {
      if {$inst eq $tie} {
        continue
      }
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        lassign [[$inst findITerm CLK] getAvgXY] -> x y
        [$inst findITerm SE] connect [nearest_leaf $leaves $x $y]
        $inst setPlacementStatus FIRM
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
    }
    $tie setPlacementStatus LOCKED
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1

    # Group centre: the middle of its cells' bounding box
    set xa Inf
    set ya Inf
    set xb -Inf
    set yb -Inf
    foreach inst $placed {
      set box [$inst getBBox]
      set xa [expr {min($xa, [$box xMin])}]
      set ya [expr {min($ya, [$box yMin])}]
      set xb [expr {max($xb, [$box xMax])}]
      set yb [expr {max($yb, [$box yMax])}]
    }
    set cx [um [expr {($xa + $xb) / 2}]]
    set cy [um [expr {($ya + $yb) / 2}]]
    lappend centres [list $cx $cy]
    lappend report_lines [format "group %s grid %.3f %.3f centre %.3f %.3f cells %d" $name $gx $gy $cx $cy [llength $placed]]
    foreach inst $placed {
      set box [$inst getBBox]
      lappend report_lines [format "spare %s %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        $name [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
    }
    incr cells [llength $placed]
    incr group
  }

  lassign [worst_distance $free $centres] worst where
  lappend report_lines [format "groups %d cells %d" $group $cells]
  lappend report_lines [format "worst_distance %.3f at %.3f %.3f (every fifth site sampled)" $worst {*}$where]
  puts [format "spare_cells: %d groups, %d cells; worst distance from a row site to a group %.2f um at (%.2f, %.2f)" \
    $group $cells $worst {*}$where]

  set stream [open [file join $::env(REPORTS_DIR) spare_cells.rpt] w]
  puts $stream [join $report_lines \n]
  close $stream
  if {$worst > 15.0} {
    error [format "spare_cells: a row site lies %.2f um from its nearest group, over 15 um" $worst]
  }
}

spare_cells::run
