# =============================================================================
# cut_nets.tcl : routed nets cut on a gcell line over their own pin
# =============================================================================

# A kept wire that the router once cut on a gcell line ties the pin under
# the cut to the worker on that side of the line, and detailed_route stops
# with DRT-1231 when no access point of the pin lies in that worker. Release
# 1.1's ECO (flow/eco.tcl) routes such nets again; the release 1.2 ECO calls
# this proc for the same list.
proc nets_cut_over_pins {block skipped} {
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] {
    set on_x($x) 1
  }
  foreach y [$grid getGridY] {
    set on_y($y) 1
  }
  foreach net $skipped {
    set skip($net) 1
  }

  set path          [odb::dbWirePath]
  set path_shape    [odb::dbWirePathShape]
  set path_iterator [odb::dbWirePathItr]
  set found {}
  foreach net [$block getNets] {
    if {[info exists skip($net)] || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }

    # Wire ends on a gcell line
    set cuts {}
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        set x_mid [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y_mid [expr {([$shape yMin] + [$shape yMax]) / 2}]
        foreach x [list [$shape xMin] [$shape xMax]] {
          if {[info exists on_x($x)]} {
            lappend cuts $layer $x $y_mid
          }
        }
        foreach y [list [$shape yMin] [$shape yMax]] {
          if {[info exists on_y($y)]} {
            lappend cuts $layer $x_mid $y
          }
        }
      }
    }
    if {[llength $cuts] == 0} {
      continue
    }

    # Pin shapes of the net
    set pins {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer rect
        lappend pins [list [$pin_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }

    set over_pin 0
    foreach {layer x y} $cuts {
      foreach pin $pins {
        lassign $pin pin_layer x_min y_min x_max y_max
        if {$pin_layer eq $layer && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
          set over_pin 1
        }
      }
    }
    if {$over_pin} {
      lappend found $net
    }
  }
  return $found
}
