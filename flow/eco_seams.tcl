# =============================================================================
# eco_seams.tcl -- routed wires split on a routing grid line
# =============================================================================
#
# The ECO's detailed routing stopped with DRT-1231 (a pin without access
# point) on the SE pin of u_correlator.g_lane[2].u_lane.lo_1[16] in runs
# r16, r18 and r19, a flop that the ECO does not touch. In run r19's routed
# database the scan enable net reaches that pin on M2 in two straight
# pieces that meet exactly on a line of the global routing grid (x = 112860
# dbu = 198 x 570): one piece ends there, and a 9 dbu piece starts there and
# ends over the pin. The ECO's repair passes cut the die into tiles along
# that grid, and a tile that begins on the line takes in the pin with only
# the short piece and no access point of its own, which is where the router
# stops. This reading comes from the database's wires and the router's log;
# the router's source was not read.
#
# eco_grid_seams returns every signal net whose wire holds two collinear
# pieces on one layer that meet on a grid line across their direction, so
# that the ECO can reroute those nets whole before its detailed routing.

proc eco_grid_lines {grid axis} {
  if {$axis eq "x"} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  set table [dict create]
  foreach line $lines {
    dict set table $line 1
  }
  return $table
}

# The straight pieces of one wire as {layer x1 y1 x2 y2}, from its decoder
proc eco_wire_pieces {wire} {
  set pieces {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        # PATH, JUNCTION, SHORT, VWIRE: a new path begins on this layer
        set layer [[$decoder getLayer] getName]
        set last {}
      }
      4 - 5 {
        # POINT, POINT_EXT
        set point [$decoder getPoint]
        if {[llength $point] < 2} {
          set point [lrange [$decoder getPoint_ext] 0 1]
        }
        lassign $point x y
        if {[llength $last] == 2} {
          lassign $last x0 y0
          if {$x0 != $x || $y0 != $y} {
            lappend pieces [list $layer $x0 $y0 $x $y]
          }
        }
        set last [list $x $y]
      }
      6 - 7 {
        # VIA, TECH_VIA: the path goes on from the same point on the other
        # layer of the via
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        if {$op == 7} {
          set top [[$via getTopLayer] getName]
          set bottom [[$via getBottomLayer] getName]
        } else {
          set top [[$via getTopLayer] getName]
          set bottom [[$via getBottomLayer] getName]
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
      12 {
        break
      }
      default {
      }
    }
  }
  return $pieces
}

proc eco_grid_seams {block} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "eco_seams: the database has no global routing grid"
  }
  set xlines [eco_grid_lines $grid x]
  set ylines [eco_grid_lines $grid y]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # Ends of horizontal pieces keyed by layer and point, and likewise for
    # vertical pieces
    set ends [dict create]
    set seam 0
    foreach piece [eco_wire_pieces $wire] {
      lassign $piece layer x1 y1 x2 y2
      if {$y1 == $y2} {
        set direction h
      } elseif {$x1 == $x2} {
        set direction v
      } else {
        continue
      }
      foreach {x y} [list $x1 $y1 $x2 $y2] {
        if {$direction eq "h" && ![dict exists $xlines $x]} {
          continue
        }
        if {$direction eq "v" && ![dict exists $ylines $y]} {
          continue
        }
        set key "$layer $direction $x $y"
        if {[dict exists $ends $key]} {
          set seam 1
          break
        }
        dict set ends $key 1
      }
      if {$seam} {
        break
      }
    }
    if {$seam} {
      lappend nets $net
    }
  }
  return $nets
}
