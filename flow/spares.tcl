# ---------------------------------------------------------------------------
# spares.tcl: spare cell clusters over the logic
# ---------------------------------------------------------------------------

source $::env(LYSSA_ROOT)/flow/place.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ===========================================================================
# Logic cells
# ===========================================================================

# Core cells with a function: taps, fill and decap carry none.
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {__(fill|decap|tapvpwrvgnd|diode)_} [$master getName]]} continue
  set box [$inst getBBox]
  lappend points [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A cluster's row beside a macro crowds the channel along the macro's edge:
# one that stood in the channel under the corner of the coefficient buffer,
# with its tie net's twenty pins, left a met1 edge a track over capacity in
# global routing. Clusters stand only at logic cells where the whole row
# keeps LYSSA_SPARE_MACRO_GAP um from every macro. The hook is sourced
# inside a procedure, so the names that procedures share are global.
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set ::row_length [expr {[um [[$db findMaster sky130_fd_sc_hd__conb_1] getWidth]] + 2 * $site_width}]
foreach name $::env(LYSSA_SPARE_CELLS) {
  set master [$db findMaster sky130_fd_sc_hd__$name]
  if {$master ne "NULL"} { set ::row_length [expr {$::row_length + [um [$master getWidth]] + $site_width}] }
}
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc macro_gap {x y} {
  set least Inf
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {max(0.0, max($bx0 - ($x + $::row_length), $x - $bx1))}]
    set dy [expr {max(0.0, max($by0 - ($y + 2.72), $y - $by1))}]
    set least [expr {min($least, max($dx, $dy))}]
  }
  return $least
}
set gap $::env(LYSSA_SPARE_MACRO_GAP)
set eligible {}
foreach point $points {
  if {[macro_gap {*}$point] >= $gap} { lappend eligible $point }
}

proc nearest_eligible {x y} {
  upvar 1 eligible eligible
  set best {}
  set least Inf
  foreach point $eligible {
    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
    if {$distance < $least} {
      set least $distance
      set best $point
    }
  }
  return $best
}

# ===========================================================================
# Cluster places
# ===========================================================================

# A grid over the core at the pitch given. Each square that holds logic gets
# one cluster, at the logic cell nearest the square's centre, so that no
# cluster lands on a macro. A square of 300 um keeps every cell of it within
# 212 um of the centre.
set pitch $::env(LYSSA_SPARE_PITCH)
set core  [$block getCoreArea]
set x0 [um [$core xMin]]
set y0 [um [$core yMin]]
set columns [expr {int(ceil(([um [$core xMax]] - $x0) / $pitch))}]
set rows    [expr {int(ceil(([um [$core yMax]] - $y0) / $pitch))}]

set squares [dict create]
foreach point $points {
  lassign $point x y
  set key [list [expr {int(($x - $x0) / $pitch)}] [expr {int(($y - $y0) / $pitch)}]]
  dict lappend squares $key $point
}

set anchors {}
foreach key [lsort [dict keys $squares]] {
  lassign $key column row
  set centre_x [expr {$x0 + ($column + 0.5) * $pitch}]
  set centre_y [expr {$y0 + ($row + 0.5) * $pitch}]
  set best {}
  set least Inf
  foreach point [dict get $squares $key] {
    lassign $point x y
    if {[macro_gap $x $y] < $gap} continue
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $least} {
      set least $distance
      set best $point
    }
  }
  if {$best ne {}} { lappend anchors $best }
}

# Squares that are mostly macro leave some logic far from their cluster.
# The farthest cell then gets a cluster of its own, until every cell lies
# within the reach given, which stays under the targeted 250 um by the
# distance that legalization can move a cluster.
set reach $::env(LYSSA_SPARE_REACH)
set nearest {}
foreach point $points {
  lassign $point x y
  set least Inf
  foreach anchor $anchors {
    set least [expr {min($least, hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1]))}]
  }
  lappend nearest $least
}
while {1} {
  set farthest [tcl::mathfunc::max {*}$nearest]
  if {$farthest <= $reach} break
  set far_point [lindex $points [lsearch -exact -real $nearest $farthest]]
  set anchor [nearest_eligible {*}$far_point]
  if {$anchor in $anchors || hypot([lindex $anchor 0] - [lindex $far_point 0], [lindex $anchor 1] - [lindex $far_point 1]) > $reach} {
    # logic in a channel with no place outside it within reach
    set anchor $far_point
    puts [format "spares: a cluster stands in a macro channel, at %.1f %.1f" {*}$anchor]
  }
  lappend anchors $anchor
  lassign $anchor ax ay
  set nearest [lmap point $points least $nearest {
    expr {min($least, hypot([lindex $point 0] - $ax, [lindex $point 1] - $ay))}
  }]
}

# The clock roots stand in the top rows under the clock pins: a cluster
# that would land within 60 um of a clock pin moves 60 um south.
foreach pin {clk axil_clk} {
  set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set anchors [lmap anchor $anchors {
    lassign $anchor x y
    expr {hypot($x - $pin_x, $y - $pin_y) < 60.0 ? [list $x [expr {$y - 60.0}]] : $anchor}
  }]
}

# ===========================================================================
# Clusters
# ===========================================================================

# Each cluster holds one tie cell, whose low output holds every input of the
# spares, and the cells of the mix side by side in one row. Outputs stay
# open. The flop is left free of dont_touch, which the tree builder cannot
# take on a flop.
set tie    [$db findMaster sky130_fd_sc_hd__conb_1]
set site   [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set count  0
set spares {}
foreach anchor $anchors {
  lassign $anchor x y
  set prefix [format spare_%02d $count]
  set low [odb::dbNet_create $block ${prefix}_low]
  set tie_inst [odb::dbInst_create $block $tie ${prefix}_tie]
  $tie_inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $tie_inst setPlacementStatus PLACED
  [$tie_inst findITerm LO] connect $low
  lappend spares ${prefix}_tie
  set offset [expr {[um [$tie getWidth]] + 2 * $site}]

  set index 0
  foreach name $::env(LYSSA_SPARE_CELLS) {
    set master [$db findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} {
      error "spares: no cell sky130_fd_sc_hd__$name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_${name}_$index]
    $inst setLocation [expr {round(($x + $offset) * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] && ![string match *diode* $name]} {
        $iterm connect $low
      }
    }
    lappend spares [$inst getName]
    set offset [expr {$offset + [um [$master getWidth]] + $site}]
    incr index
  }
  incr count
}
# The compact derivative (LYSSA_REGISTER_SPARE_CELLS) adds one cluster
# inside the register block, at the logic cell nearest the centre of its
# read decode: the cells within three gates of the read data flops' data
# pins. Its mix is the register block's, for a second register change and
# a repeater.
if {[info exists ::env(LYSSA_REGISTER_SPARE_CELLS)]} {
  set decode {}
  set seen [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    if {[string match u_regs.u_axil.s_axil_rdata* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      lappend frontier [[$inst findITerm D] getNet]
    }
  }
  if {[llength $frontier] == 0} { error "spares: no read data flops in the register block" }
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__s?e?df} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend decode [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }
  if {[llength $decode] == 0} { error "spares: no read decode cells found" }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $decode {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set centre_x [expr {$sum_x / [llength $decode]}]
  set centre_y [expr {$sum_y / [llength $decode]}]
  set anchor [nearest_eligible $centre_x $centre_y]
  lassign $anchor x y
  set prefix [format spare_%02d $count]
  set low [odb::dbNet_create $block ${prefix}_low]
  set tie_inst [odb::dbInst_create $block $tie ${prefix}_tie]
  $tie_inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $tie_inst setPlacementStatus PLACED
  [$tie_inst findITerm LO] connect $low
  lappend spares ${prefix}_tie
  set offset [expr {[um [$tie getWidth]] + 2 * $site}]
  set index 0
  foreach name $::env(LYSSA_REGISTER_SPARE_CELLS) {
    set master [$db findMaster sky130_fd_sc_hd__$name]
    if {$master eq "NULL"} {
      error "spares: no cell sky130_fd_sc_hd__$name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_${name}_$index]
    $inst setLocation [expr {round(($x + $offset) * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] && ![string match *diode* $name]} {
        $iterm connect $low
      }
    }
    lappend spares [$inst getName]
    set offset [expr {$offset + [um [$master getWidth]] + $site}]
    incr index
  }
  puts [format "spares: register cluster %s at %.1f %.1f, %.1f um from the centre of %d read decode cells" \
    $prefix $x $y [expr {hypot($x - $centre_x, $y - $centre_y)}] [llength $decode]]
  incr count
}
global_connect

# The compact derivative sizes the register half's drivers to the ECO drive
# rule against these clusters.
if {[info exists ::env(LYSSA_DRIVE_RULE)]} {
  source $::env(LYSSA_ROOT)/flow/drive_rule.tcl
}

foreach name $spares {
  if {[string match *df* $name]} continue
  set_dont_touch [get_cells $name]
}
set_dont_touch [get_nets spare_*_low]
puts "spares: $count clusters of [llength $::env(LYSSA_SPARE_CELLS)] cells and a tie cell at a pitch of $pitch um, [llength $spares] cells"
