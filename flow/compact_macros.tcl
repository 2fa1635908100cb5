# ---------------------------------------------------------------------------
# compact_macros.tcl: SRAM places of the compact derivative, by rules
# ---------------------------------------------------------------------------
#
# Each macro is found by its instance and placed by a rule of the data flow
# of the square outline: syntax enters from the north into the input stage
# and the binarizer, whose coefficient buffer and top lines stand along the
# north edge and in the northeast corner; the m,n tables, loaded through the
# register block from the west, stand flush in the southwest; the context
# tables stand along the south edge and in the southeast corner; the
# packer's FIFO stands above them on the east edge, beside the stream pins. No place is a copied coordinate: each
# follows from the core, the pin spans and the macros placed before it.

global placed mirrored

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]
set die_w   [expr {[$die xMax] / double($dbu)}]

set channel $::env(LYSSA_CHANNEL)
set halo    $::env(LYSSA_HALO)

# share of the core kept free of macros at the clock entry's corner, in
# both directions
set corner_free 0.2

# ===========================================================================
# Rules
# ===========================================================================

# instance, rule, the macro that the rule refers to, edges kept clear
#   west_south   flush with the west and south edges where no pin faces them
#   west_above   on the west edge, a channel above the macro named
#   south_after  on the south edge, a channel east of the macro named
#   southeast    in the southeast corner
#   east_above   on the east edge, a channel above the macro named
#   north_span   a channel below the north edge, its west side at the start
#                of the syn_* pin span and out of the clock entry's corner
#   northeast    in the northeast corner
#   east_below   on the east edge, a channel below the macro named
# Every macro stands on an edge, so that the logic keeps one open field in
# the middle: tables floating there left their channel mouths and corners
# over capacity in global routing (run 018, layouts A and B), and a corner
# closed off by two macros held logic whose only way out was their channel
# (layout C).
set rules {
  u_context.u_mn_i        west_south   {}                      {}
  u_context.u_mn_pb       west_above   u_context.u_mn_i        {}
  u_context.u_table1      south_after  u_context.u_mn_i        {}
  u_context.u_table0      southeast    {}                      {}
  u_packer.u_out_fifo     east_above   u_context.u_table0      {}
  u_input.u_coef_buffer   north_span   {}                      {north}
  u_binarizer.u_top_line0 northeast    {}                      {}
  u_binarizer.u_top_line1 east_below   u_binarizer.u_top_line0 {}
}

# core edges that each rule touches, and the faces that it turns inwards
set touching {
  west_south   {west south}
  west_above   {west}
  south_after  {south}
  southeast    {south east}
  east_above   {east}
  north_span   {north}
  northeast    {north east}
  east_below   {east}
}
set inwards {
  west_south   {east north}
  west_above   {east north}
  south_after  {north}
  southeast    {north west}
  east_above   {west}
  north_span   {south}
  northeast    {south west}
  east_below   {west}
}

# Faces that a mirror maps each face to.
set mirrored {
  R0   {south south north north west west east east}
  MX   {south north north south west west east east}
  MY   {south south north north west east east west}
  R180 {south north north south west east east west}
}

# The syn_* span, from the pin table that the pin hook reads
set syn_low ""
foreach {pattern edge low high} $::env(LYSSA_PIN_SPANS) {
  if {$pattern eq "syn_*"} { set syn_low [expr {$low * $die_w}] }
}
if {$syn_low eq ""} { error "compact_macros: LYSSA_PIN_SPANS has no syn_* span" }

# ===========================================================================
# Pin faces
# ===========================================================================

proc is_tie {iterm} {
  string match *conb* [[[$iterm getInst] getMaster] getName]
}

# A pin counts where its net reaches some other pin that is not a tie.
proc pin_used {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach other [$net getITerms] {
    if {$other ne $iterm && ![is_tie $other]} { return 1 }
  }
  return 0
}

# Used signal pins on each face of the master, as drawn (R0). The clock pin
# of a port that is otherwise unused does not count.
proc pin_faces {inst} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set ports  {0 0 1 0}
  set pins   {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![pin_used $iterm]} continue
    set name [[$iterm getMTerm] getName]
    regexp {^([a-z]+)(\d)} $name -> kind port
    if {$kind ne "clk"} { dict set ports $port 1 }
    lappend pins [list $iterm $kind $port]
  }

  set faces {south 0 north 0 west 0 east 0}
  foreach pin $pins {
    lassign $pin iterm kind port
    if {$kind eq "clk" && ![dict get $ports $port]} continue
    set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list south $y north [expr {$height - $y}] west $x east [expr {$width - $x}]]
    dict incr faces [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  }
  return $faces
}

proc oriented_faces {faces orient} {
  set map [dict get $::mirrored $orient]
  set result {south 0 north 0 west 0 east 0}
  dict for {face count} $faces {
    dict incr result [dict get $map $face] $count
  }
  return $result
}

# ===========================================================================
# Orientation and clearance
# ===========================================================================

# Faces on a touching edge must carry no used pin, else that side stands off
# by a channel. Among the mirrors the one with the fewest stand-offs wins,
# then the one that turns the most pins inwards.
set placed {}
foreach {path rule reference keep_clear} $rules {
  set inst [$block findInst $path.u_macro]
  if {$inst eq "NULL"} {
    error "compact_macros: no SRAM at $path"
  }
  set faces [pin_faces $inst]
  set sides [dict get $touching $rule]
  set best {}
  foreach orient {R0 MX MY R180} {
    set oriented [oriented_faces $faces $orient]
    set stand_offs 0
    foreach side $sides {
      if {[dict get $oriented $side] > 0} { incr stand_offs }
    }
    set inward 0
    foreach face [dict get $inwards $rule] {
      incr inward [dict get $oriented $face]
    }
    set score [expr {1000000 * $stand_offs - $inward}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $orient $oriented]
    }
  }
  lassign $best score orient oriented
  set clearance {south 0 north 0 west 0 east 0}
  foreach side $sides {
    if {[dict get $oriented $side] > 0 || $side in $keep_clear} {
      dict set clearance $side $channel
    }
  }
  dict set placed $path [list inst $inst rule $rule reference $reference orient $orient clearance $clearance \
    width [expr {[[$inst getMaster] getWidth] / double($dbu)}] \
    height [expr {[[$inst getMaster] getHeight] / double($dbu)}]]
}

# ===========================================================================
# Places
# ===========================================================================

# Routing went best where an SRAM's top edge lies 0.8 um above a multiple of
# the 6.9 um routing tile, so every macro that is not flush with the core
# edge moves onto that, away from the edge that it is measured from.
proc on_tile {y height} {
  expr {$y - fmod($y + $height - 0.8, 6.9)}
}

proc on_tile_up {y height} {
  set down [on_tile $y $height]
  expr {$down < $y - 1e-6 ? $down + 6.9 : $down}
}

proc macro_field {path key} {
  dict get [dict get $::placed $path] $key
}

# In the order of the rules, so that a reference is placed first
set origins {}
foreach path [dict keys $placed] {
  set w     [macro_field $path width]
  set h     [macro_field $path height]
  set clear [macro_field $path clearance]
  set ref   [macro_field $path reference]
  if {$ref ne ""} {
    lassign [dict get $origins $ref] ref_x ref_y
    set ref_top [expr {$ref_y + [macro_field $ref height]}]
  }
  switch [macro_field $path rule] {
    west_south {
      set x [expr {$core_x0 + [dict get $clear west]}]
      set y [expr {$core_y0 + [dict get $clear south]}]
    }
    west_above {
      set x [expr {$core_x0 + [dict get $clear west]}]
      set y [on_tile_up [expr {$ref_top + $channel}] $h]
    }
    north_span {
      set x [expr {max($core_x0 + $corner_free * $core_w, $syn_low)}]
      set y [on_tile [expr {$core_y1 - [dict get $clear north] - $h}] $h]
    }
    northeast {
      set x [expr {$core_x1 - [dict get $clear east] - $w}]
      set y [on_tile [expr {$core_y1 - [dict get $clear north] - $h}] $h]
    }
    east_below {
      set x [expr {$core_x1 - [dict get $clear east] - $w}]
      set y [on_tile [expr {$ref_y - $channel - $h}] $h]
    }
    south_after {
      set x [expr {$ref_x + [macro_field $ref width] + $channel + 0.46}]
      set y [on_tile_up [expr {$core_y0 + [dict get $clear south]}] $h]
    }
    southeast {
      set x [expr {$core_x1 - [dict get $clear east] - $w}]
      set y [on_tile_up [expr {$core_y0 + [dict get $clear south]}] $h]
    }
    east_above {
      set x [expr {$core_x1 - [dict get $clear east] - $w}]
      set y [on_tile_up [expr {$ref_top + $channel}] $h]
    }
  }
  dict set origins $path [list $x $y]
}

# Places snap to the site grid across, away from the core edge they are
# measured from, and to the manufacturing grid upright.
foreach path [dict keys $placed] {
  lassign [dict get $origins $path] x y
  set sites [expr {($x - $core_x0) / 0.46}]
  if {[macro_field $path rule] in {northeast east_below southeast east_above}} {
    set x [expr {$core_x0 + 0.46 * floor($sites + 1e-6)}]
  } else {
    set x [expr {$core_x0 + 0.46 * ceil($sites - 1e-6)}]
  }
  set y [expr {0.005 * round($y / 0.005)}]
  place_macro -macro_name $path.u_macro -location [list $x $y] -orientation [macro_field $path orient] -exact
  puts [format "compact_macros: %-26s %-12s %-5s at %8.2f %8.2f" $path [macro_field $path rule] \
    [macro_field $path orient] $x $y]
}

# ===========================================================================
# Checks
# ===========================================================================

proc box_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

set paths [dict keys $placed]
foreach path $paths {
  lassign [box_of [macro_field $path inst]] x0 y0 x1 y1
  if {$x0 < $core_x0 - 0.01 || $y0 < $core_y0 - 0.01 || $x1 > $core_x1 + 0.01 || $y1 > $core_y1 + 0.01} {
    error "compact_macros: $path leaves the core"
  }
  foreach other [lrange $paths [expr {[lsearch $paths $path] + 1}] end] {
    lassign [box_of [macro_field $other inst]] u0 v0 u1 v1
    set gap_x [expr {max($u0 - $x1, $x0 - $u1)}]
    set gap_y [expr {max($v0 - $y1, $y0 - $v1)}]
    if {max($gap_x, $gap_y) < $channel - 0.01} {
      error [format "compact_macros: %s and %s are %.1f um apart, under the %.0f um channel" \
        $path $other [expr {max($gap_x, $gap_y)}] $channel]
    }
  }
}

# ===========================================================================
# Halos and channel blockages
# ===========================================================================

proc micron {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

foreach path $paths {
  set inst [macro_field $path inst]
  odb::dbBox_create $inst [micron $halo] [micron $halo] [micron $halo] [micron $halo]
}

# The placer fills narrow channels, and their mouths then overflow in global
# routing, so channels up to three widths wide get soft blockages.
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [micron $x0] [micron $y0] [micron $x1] [micron $y1]]
  $blockage setSoft
}

set widest [expr {3 * $channel}]
foreach path $paths {
  lassign [box_of [macro_field $path inst]] x0 y0 x1 y1
  foreach other [lrange $paths [expr {[lsearch $paths $path] + 1}] end] {
    lassign [box_of [macro_field $other inst]] u0 v0 u1 v1
    set low_x [expr {max($x0, $u0)}]
    set high_x [expr {min($x1, $u1)}]
    set low_y [expr {max($y0, $v0)}]
    set high_y [expr {min($y1, $v1)}]
    if {$high_x > $low_x && max($v0 - $y1, $y0 - $v1) <= $widest} {
      soft_blockage $low_x [expr {min($y1, $v1)}] $high_x [expr {max($y0, $v0)}]
    }
    if {$high_y > $low_y && max($u0 - $x1, $x0 - $u1) <= $widest} {
      soft_blockage [expr {min($x1, $u1)}] $low_y [expr {max($x0, $u0)}] $high_y
    }
  }

  # stand-off strips along the core edge
  dict for {side width} [macro_field $path clearance] {
    if {$width == 0} continue
    switch $side {
      west  { soft_blockage $core_x0 $y0 $x0 $y1 }
      east  { soft_blockage $x1 $y0 $core_x1 $y1 }
      south { soft_blockage $x0 $core_y0 $x1 $y0 }
      north { soft_blockage $x0 $y1 $x1 $core_y1 }
    }
  }
}

# Pockets between two macros on the south edge, up to LYSSA_POCKET um wide,
# get a soft blockage up to the lower of the two tops: logic placed in the
# pocket between the context tables reached the middle only through the
# pocket's mouth, which left met4 over capacity across it (run 018,
# layouts D and E).
set pocket $::env(LYSSA_POCKET)
set south_macros {}
foreach path $paths {
  if {[macro_field $path rule] in {west_south south_after southeast}} {
    lappend south_macros [box_of [macro_field $path inst]]
  }
}
set south_macros [lsort -real -index 0 $south_macros]
foreach left [lrange $south_macros 0 end-1] right [lrange $south_macros 1 end] {
  lassign $left x0 y0 x1 y1
  lassign $right u0 v0 u1 v1
  set gap [expr {$u0 - $x1}]
  if {$gap > 3 * $channel && $gap <= $pocket} {
    soft_blockage $x1 $core_y0 $u0 [expr {min($y1, $v1)}]
    puts [format "compact_macros: pocket %.1f um wide between %.1f and %.1f kept free of logic" $gap $x1 $u0]
  }
}
