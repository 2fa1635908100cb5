# ---------------------------------------------------------------------------
# decap.tcl: decoupling cells in the free rows before detailed routing
# ---------------------------------------------------------------------------

# Hooks run inside a procedure: what the procedures below share is global.
global near bin marked

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ===========================================================================
# Places that take decap first
# ===========================================================================

# Gaps near the clock trunk and its taps, the clock gates and the SRAM
# supply pins are filled whole. Elsewhere each gap keeps a few sites free
# at its end, because antenna repair after detailed routing puts diodes and
# buffers beside the nets that it mends; those sites get plain fill later.
set near    $::env(LYSSA_DECAP_NEAR)
set reserve $::env(LYSSA_DECAP_RESERVE)
set bin     20.0
set marked  [dict create]

proc mark {x0 y0 x1 y1} {
  global near bin marked
  for {set i [expr {int(floor(($x0 - $near) / $bin))}]} {$i <= int(floor(($x1 + $near) / $bin))} {incr i} {
    for {set j [expr {int(floor(($y0 - $near) / $bin))}]} {$j <= int(floor(($y1 + $near) / $bin))} {incr j} {
      dict set marked [list $i $j] 1
    }
  }
}

set clock_cells 0
set sram_pins   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set box [$iterm getBBox]
      mark [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
      incr sram_pins
    }
    continue
  }
  if {[regexp {^(clk|axil)_(trunk|tap)} $name] || [string match *_pad* $name] ||
      [string match *dlclkp* [$master getName]]} {
    set box [$inst getBBox]
    mark [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    incr clock_cells
  }
}

proc is_marked {x y} {
  global bin marked
  dict exists $marked [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]]
}

# ===========================================================================
# Gaps
# ===========================================================================

# Occupied spans of each row, by the row's lower edge
set spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}

set masters {}
foreach name $::env(LYSSA_DECAP_CELLS) {
  set master [$db findMaster sky130_fd_sc_hd__$name]
  if {$master eq "NULL"} {
    error "decap: no cell sky130_fd_sc_hd__$name"
  }
  lappend masters $master
}
set masters [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]} }}} $masters]

set count   0
set area    0.0
set counts  [dict create]
foreach row [$block getRows] {
  set box  [$row getBBox]
  set y    [$box yMin]
  set site [[$row getSite] getWidth]
  set used {}
  if {[dict exists $spans $y]} {
    foreach span [dict get $spans $y] {
      lassign $span from to
      if {$to > [$box xMin] && $from < [$box xMax]} { lappend used $span }
    }
  }
  set used [lsort -integer -index 0 $used]
  set x    [$box xMin]
  foreach span [concat $used [list [list [$box xMax] [$box xMax]]]] {
    lassign $span from to
    set gap [expr {($from - $x) / $site}]
    if {$gap > 0} {
      set keep [expr {[is_marked [um [expr {$x + $gap * $site / 2}]] [um $y]] ? 0 : min($reserve, $gap)}]
      set room [expr {$gap - $keep}]
      foreach master $masters {
        set width [expr {[$master getWidth] / $site}]
        while {$room >= $width} {
          set inst [odb::dbInst_create $block $master decap_$count]
          $inst setOrient [$row getOrient]
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
          set x [expr {$x + $width * $site}]
          set room [expr {$room - $width}]
          dict incr counts [$master getName]
          set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
          incr count
        }
      }
    }
    set x [expr {max($x, $to)}]
  }
}
global_connect

puts [format "decap: %d cells, %.0f um2, near %d clock cells and %d SRAM supply pins filled whole" \
  $count $area $clock_cells $sram_pins]
dict for {name number} $counts {
  puts [format "decap: %-28s %7d" $name $number]
}
