# ---------------------------------------------------------------------------
# check_floorplan.tcl: floorplan and scan targets of a layout
# ---------------------------------------------------------------------------
#
# openroad -exit scripts/check_floorplan.tcl, with LYSSA_DEF (the layout),
# LYSSA_STAGE (floorplan, global or placed), LYSSA_CONFIG (flow/config.mk,
# or flow/compact.mk for the compact derivative) and LYSSA_VIEWS (the SRAM
# views) in the environment.

source [file join [file dirname [info script]] load_layout.tcl]

set stage $::env(LYSSA_STAGE)
if {$stage ni {floorplan global placed}} {
  puts "check_floorplan: LYSSA_STAGE must be floorplan, global or placed"
  exit 1
}

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL  $text"
}

proc pass {text} {
  puts "ok    $text"
}

# ===========================================================================
# Flow configuration
# ===========================================================================

# Exports of a make file and of the files that it includes, the later
# assignment winning. An include is followed only in the form that names a
# file beside the including one.
proc read_flow_settings {file} {
  set settings {}
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  foreach line $lines {
    if {[regexp {^\s*include\s+(.*?)\s*$} $line -> target]} {
      if {[regexp {^\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)$} $target -> name]} {
        set settings [dict merge $settings [read_flow_settings [file join [file dirname $file] $name]]]
      } else {
        fail "cannot follow 'include $target' in $file"
      }
    } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  return $settings
}

set settings [read_flow_settings $::env(LYSSA_CONFIG)]
set compact [expr {[dict exists $settings LYSSA_LAYOUT] && [dict get $settings LYSSA_LAYOUT] eq "compact"}]

# ===========================================================================
# Targets
# ===========================================================================

set die_width        2925.14
set die_height       1958.40
set die_area_goal    5730000.0
set utilization      0.45
set utilization_band 0.02
set aspect           1.5
set aspect_band      0.02
set least_channel    40.0
set least_halo       10.0
set least_row        14.0
set chain_clocks     {clk clk clk clk clk clk clk axil_clk}
set signal_layers    {met1 met2 met3 met4}
set corner_free      0.2
set clock_corner     northeast
set widest_tree_net  64
set spare_reach      [expr {[info exists ::env(LYSSA_SPARE_REACH)] ? $::env(LYSSA_SPARE_REACH) : 250.0}]

set sram_places {
  u_binarizer.u_top_line0 northwest
  u_binarizer.u_top_line1 southwest
  u_input.u_coef_buffer   west
  u_context.u_table0      upper
  u_context.u_table1      lower
  u_packer.u_out_fifo     south
  u_context.u_mn_i        southeast
  u_context.u_mn_pb       east
}
set place_column 9

set pin_rules {
  syn_*    west  0.30 0.70
  m_axis_* south 0.30 0.70
  s_axil_* north 0.00 1.00
  scan_*   north 0.00 1.00
}
set pin_slack 0.0

# ===========================================================================
# Compact derivative targets
# ===========================================================================

# Macros stand by the rules of the derivative's macro hook. Places snap to
# the site grid away from the edge that they are measured from, so a side
# across may stand up to one site (0.46 um) over its channel.
if {$compact} {
  set die_width        2048.17
  set die_height       2048.17
  set die_area_goal    4320000.0
  set die_square_band  0.02
  set core_offset      {10.12 10.88}
  set utilization      0.60
  set aspect           1.0
  set clock_corner     northwest
  set clock_pins       {clk axil_clk rst_n axil_rst_n}
  set edge_slack       0.46
  set error_flag       {u_regs.u_axil.error_seen$_DFFE_PP0P_}
  set register_reach   50.0

  set sram_places {
    u_context.u_mn_i        west_south
    u_context.u_mn_pb       west_above
    u_context.u_table1      south_after_mn
    u_context.u_table0      southeast
    u_packer.u_out_fifo     east_above
    u_input.u_coef_buffer   north_span
    u_binarizer.u_top_line0 northeast
    u_binarizer.u_top_line1 east_below
  }
  set place_column 12

  set pin_rules {
    syn_*    north 0.20 0.60
    m_axis_* east  0.46 0.54
    s_axil_* west  0.55 0.85
    scan_*   west  0.45 0.52
  }
  set pin_slack 0.01
}

# ===========================================================================
# Flow settings
# ===========================================================================

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from the flow configuration"
    return ""
  }
  dict get $settings $name
}

if {[setting DIE_AREA] ne "0 0 $die_width $die_height"} { fail "DIE_AREA is '[setting DIE_AREA]', not the fixed outline" }
if {[setting LYSSA_CHANNEL] < $least_channel}    { fail "LYSSA_CHANNEL is under $least_channel um" }
if {[setting LYSSA_HALO] < $least_halo}          { fail "LYSSA_HALO is under $least_halo um" }
if {[setting LYSSA_SCAN_CHAINS] != [llength $chain_clocks]} { fail "LYSSA_SCAN_CHAINS is not [llength $chain_clocks]" }
if {[setting MIN_ROUTING_LAYER] ne [lindex $signal_layers 0]} { fail "MIN_ROUTING_LAYER is not [lindex $signal_layers 0]" }
if {[setting MAX_ROUTING_LAYER] ne [lindex $signal_layers end]} { fail "MAX_ROUTING_LAYER is not [lindex $signal_layers end]" }
foreach name {IO_PLACER_H IO_PLACER_V MIN_CLK_ROUTING_LAYER} {
  if {[setting $name] ni $signal_layers} { fail "$name lies outside $signal_layers" }
}
if {[setting CORNERS] ne "slow fast"} { fail "CORNERS is not 'slow fast'" }

# pin plan of the derivative
if {$compact} {
  set edges {top north right east left west bottom south}
  set spans {}
  foreach {pattern edge low high} [setting LYSSA_PIN_SPANS] {
    set side [expr {[dict exists $edges $edge] ? [dict get $edges $edge] : $edge}]
    lappend spans [format "%s %s %.2f %.2f" $pattern $side $low $high]
  }
  set planned [lmap {pattern side low high} $pin_rules { format "%s %s %.2f %.2f" $pattern $side $low $high }]
  if {$spans ne $planned} { fail "LYSSA_PIN_SPANS is '[setting LYSSA_PIN_SPANS]', not the pin plan" }
  if {[setting LYSSA_CLOCK_PINS] ne $clock_pins} { fail "LYSSA_CLOCK_PINS is '[setting LYSSA_CLOCK_PINS]', not '$clock_pins'" }
  if {[llength [setting LYSSA_REGISTER_SPARE_CELLS]] == 0} { fail "LYSSA_REGISTER_SPARE_CELLS is empty" }
}

# ===========================================================================
# Layout
# ===========================================================================

load_layout $::env(LYSSA_DEF)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set die     [$block getDieArea]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]

set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]
if {$compact} {
  set before [llength $failures]
  if {abs($die_w - $die_width) > 0.005 || abs($die_h - $die_height) > 0.005} {
    fail [format "die is %.2f x %.2f um, not the fixed %.2f x %.2f" $die_w $die_h $die_width $die_height]
  }
  if {$die_w * $die_h > $die_area_goal} {
    fail [format "die area %.0f um2 is over %.0f" [expr {$die_w * $die_h}] $die_area_goal]
  }
  if {abs($die_w / $die_h - 1.0) > $die_square_band} {
    fail [format "die is %.3f:1, not square within %.2f" [expr {$die_w / $die_h}] $die_square_band]
  }
  lassign $core_offset offset_x offset_y
  if {abs($core_x0 - $die_x0 - $offset_x) > 0.005 || abs($core_y0 - $die_y0 - $offset_y) > 0.005} {
    fail [format "core starts %.2f / %.2f um inside the die, not %.2f / %.2f" \
      [expr {$core_x0 - $die_x0}] [expr {$core_y0 - $die_y0}] $offset_x $offset_y]
  }
  if {[llength $failures] == $before} {
    pass [format "die %.2f x %.2f um, %.0f um2, the fixed outline, core %.2f / %.2f um inside" \
      $die_w $die_h [expr {$die_w * $die_h}] $offset_x $offset_y]
  }
} elseif {abs($die_w - $die_width) > 0.005 || abs($die_h - $die_height) > 0.005} {
  fail [format "die is %.2f x %.2f um, not the fixed %.2f x %.2f" $die_w $die_h $die_width $die_height]
} elseif {$die_w * $die_h > $die_area_goal} {
  fail [format "die area %.0f um2 is over %.0f" [expr {$die_w * $die_h}] $die_area_goal]
} else {
  pass [format "die %.2f x %.2f um, %.0f um2, the fixed outline" $die_w $die_h [expr {$die_w * $die_h}]]
}

set ratio [expr {$core_w / $core_h}]
if {abs($ratio - $aspect) > $aspect_band} {
  fail [format "core outline is %.3f:1, not %.1f:1" $ratio $aspect]
} else {
  pass [format "core outline %.1f x %.1f um, %.3f:1" $core_w $core_h $ratio]
}

# ===========================================================================
# Utilization
# ===========================================================================

if {$stage eq "floorplan"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set share [expr {$used / ($core_w * $core_h)}]
  if {abs($share - $utilization) > $utilization_band} {
    fail [format "utilization at floorplan is %.1f%%, outside %.0f%% +- %.0f" \
      [expr {100 * $share}] [expr {100 * $utilization}] [expr {100 * $utilization_band}]]
  } else {
    pass [format "utilization at floorplan %.1f%% of %.0f um2" [expr {100 * $share}] [expr {$core_w * $core_h}]]
  }
}

# ===========================================================================
# Macros
# ===========================================================================

proc is_tie {iterm} {
  string match *conb* [[[$iterm getInst] getMaster] getName]
}

proc pin_used {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]] > 0} { return 1 }
  foreach other [$net getITerms] {
    if {$other ne $iterm && ![is_tie $other]} { return 1 }
  }
  return 0
}

# The derivative's rules place macros against each other, so every box is
# known ahead of the checks.
set sram_boxes {}
foreach {path place} $sram_places {
  set inst [$block findInst $path.u_macro]
  if {$inst ne "NULL"} { dict set sram_boxes $place [box_um [$inst getBBox]] }
}
if {$compact} {
  foreach {pattern side low high} $pin_rules {
    if {$pattern eq "syn_*"} { set syn_start [expr {$die_x0 + $low * $die_w}] }
  }
  set west_column $core_x0
  set east_column $core_x1
  dict for {place box} $sram_boxes {
    lassign $box x0 y0 x1 y1
    if {$place in {west_south west_above}} { set west_column [expr {max($west_column, $x1)}] }
    if {$place in {northeast east_below east_above}} { set east_column [expr {min($east_column, $x0)}] }
  }
}

proc box_side {place side} {
  global sram_boxes
  if {![dict exists $sram_boxes $place]} { return "" }
  lindex [dict get $sram_boxes $place] [lsearch {west south east north} $side]
}

set macro_boxes {}
foreach {path place} $sram_places {
  set inst [$block findInst $path.u_macro]
  if {$inst eq "NULL"} {
    fail "no SRAM at $path"
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  dict set macro_boxes $path [list $x0 $y0 $x1 $y1]
  set cx [expr {(($x0 + $x1) / 2 - $core_x0) / $core_w}]
  set cy [expr {(($y0 + $y1) / 2 - $core_y0) / $core_h}]
  set gaps [dict create west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
    south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]]

  # legal place
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "$path is [$inst getPlacementStatus], not fixed"
  }
  lassign [$inst getLocation] lx ly
  set grid [expr {round(0.005 * $dbu)}]
  if {$lx % $grid || $ly % $grid} {
    fail "$path lies off the 5 nm manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "$path is turned [$inst getOrient]"
  }
  if {min([dict get $gaps west], [dict get $gaps east], [dict get $gaps south], [dict get $gaps north]) < -0.001} {
    fail "$path leaves the core"
  }

  # region
  if {$compact} {
    set near_x [expr {$least_channel + $edge_slack}]
    set near_y [expr {$least_channel + 6.91}]
  } else {
    set near_x [expr {$least_channel * 1.5 + 1.0}]
    set near_y $near_x
  }
  dict with gaps {}
  set wanted {}
  switch $place {
    northwest { set wanted [expr {$west <= $near_x && $north <= $near_y}] }
    southwest { set wanted [expr {$west <= $near_x && $south <= $near_y}] }
    west      { set wanted [expr {$west <= $near_x && $cy > 0.4 && $cy < 0.6}] }
    upper     { set wanted [expr {$cx > 0.1 && $cx < 0.5 && $cy > 0.5}] }
    lower     { set wanted [expr {$cx > 0.1 && $cx < 0.5 && $cy < 0.5}] }
    south     { set wanted [expr {$south <= $near_y && $cx > 0.35 && $cx < 0.65}] }
    southeast { set wanted [expr {$east <= $near_x && $south <= $near_y}] }
    east      { set wanted [expr {$east <= $near_x && $cy > 0.3 && $cy < 0.7}] }

    west_south { set wanted [expr {$west <= $near_x && $south <= $near_y}] }
    west_above {
      set below [box_side west_south north]
      set wanted [expr {$west <= $near_x && $below ne "" && $y0 >= $below + $least_channel - 0.01}]
    }
    north_span { set wanted [expr {$north <= $near_y && $x0 >= $syn_start - 0.01}] }
    northeast  { set wanted [expr {$north <= $near_y && $east <= $near_x}] }
    east_below {
      set above [box_side northeast south]
      set wanted [expr {$east <= $near_x && $above ne "" && $y1 <= $above - $least_channel + 0.01}]
    }
    south_after_mn {
      set before [box_side west_south east]
      set wanted [expr {$south <= $near_y && $before ne "" && $x0 >= $before + $least_channel - 0.01 \
        && $x0 <= $before + $least_channel + 2 * $edge_slack}]
    }
    east_above {
      set below [box_side southeast north]
      set wanted [expr {$east <= $near_x && $below ne "" && $y0 >= $below + $least_channel - 0.01 \
        && $y0 <= $below + $least_channel + 6.91}]
    }
  }
  if {$wanted eq ""} {
    fail "$path has no known place '$place'"
  } elseif {!$wanted && $compact} {
    fail [format "%s breaks its %s rule (W %.2f S %.2f E %.2f N %.2f um from the core edges)" \
      $path $place $west $south $east $north]
  } elseif {!$wanted} {
    fail [format "%s is not at the %s (centre at %.2f, %.2f of the core)" $path $place $cx $cy]
  }

  # A side near the core edge is flush or a full channel away, and a flush
  # side carries no used pin.
  dict for {side gap} $gaps {
    if {$gap > 0.01 && $gap < $least_channel - 0.01} {
      fail [format "%s stands %.2f um off the %s core edge, neither flush nor a channel" $path $gap $side]
    }
  }
  # The clock pin of a port that is otherwise unused does not count.
  set ports {0 0 1 0}
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![pin_used $iterm]} continue
    regexp {^([a-z]+)(\d)} [[$iterm getMTerm] getName] -> kind port
    if {$kind ne "clk"} { dict set ports $port 1 }
    lappend pins [list $iterm $kind $port]
  }
  set faces {south 0 north 0 west 0 east 0}
  foreach pin $pins {
    lassign $pin iterm kind port
    if {$kind eq "clk" && ![dict get $ports $port]} continue
    lassign [box_um [$iterm getBBox]] p0 q0 p1 q1
    set px [expr {($p0 + $p1) / 2}]
    set py [expr {($q0 + $q1) / 2}]
    set distances [list south [expr {$py - $y0}] north [expr {$y1 - $py}] west [expr {$px - $x0}] east [expr {$x1 - $px}]]
    dict incr faces [lindex [lsort -stride 2 -index 1 -real $distances] 0]
  }
  dict for {side gap} $gaps {
    if {$gap <= 0.01 && [dict get $faces $side] > 0} {
      fail "$path has [dict get $faces $side] used pins on its $side face, flush with the core edge"
    }
  }
  # The m,n table in the southwest corner stands off an edge only where its
  # pins face it.
  if {$place eq "west_south"} {
    foreach side {west south} {
      if {[dict get $gaps $side] > 0.01 && [dict get $faces $side] == 0} {
        fail [format "%s stands %.2f um off the %s core edge with no used pin facing it" $path [dict get $gaps $side] $side]
      }
    }
  }
  pass [format "%-26s %-5s %-*s pins S %d N %d W %d E %d" $path [$inst getOrient] $place_column $place \
    [dict get $faces south] [dict get $faces north] [dict get $faces west] [dict get $faces east]]
}

# channels between macros
set paths [dict keys $macro_boxes]
foreach path $paths {
  lassign [dict get $macro_boxes $path] x0 y0 x1 y1
  foreach other [lrange $paths [expr {[lsearch $paths $path] + 1}] end] {
    lassign [dict get $macro_boxes $other] u0 v0 u1 v1
    set gap [expr {max(max($u0 - $x1, $x0 - $u1), max($v0 - $y1, $y0 - $v1))}]
    if {$gap < $least_channel - 0.01} {
      fail [format "%s and %s leave a %.1f um channel" $path $other $gap]
    }
  }
}

# clock entry corner
if {$clock_corner eq "northwest"} {
  set corner_x [expr {$core_x0 + $corner_free * $core_w}]
} else {
  set corner_x [expr {$core_x1 - $corner_free * $core_w}]
}
set corner_y [expr {$core_y1 - $corner_free * $core_h}]
dict for {path box} $macro_boxes {
  lassign $box x0 y0 x1 y1
  set across [expr {$clock_corner eq "northwest" ? $x0 < $corner_x : $x1 > $corner_x}]
  if {$across && $y1 > $corner_y} {
    fail "$path reaches into the $clock_corner corner kept for the clock entry"
  }
}

# ===========================================================================
# Halos and rows
# ===========================================================================

foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] r0 s0 r1 s1
  if {$r1 - $r0 < $least_row - 0.01} {
    fail [format "row %s is %.2f um long, under %.0f um" [$row getName] [expr {$r1 - $r0}] $least_row]
  }
  dict for {path box} $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$r0 < $x1 + $least_halo - 0.01 && $r1 > $x0 - $least_halo + 0.01 &&
        $s0 < $y1 + $least_halo - 0.01 && $s1 > $y0 - $least_halo + 0.01} {
      fail "row [$row getName] enters the halo of $path"
    }
  }
}

# Global placement leaves cells where they overlap, so only a legal
# placement is held to the halos.
set legal_cells {}
if {$stage ne "global"} {
  set legal_cells [$block getInsts]
}
set intruders 0
foreach inst $legal_cells {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  lassign [box_um [$inst getBBox]] a0 b0 a1 b1
  dict for {path box} $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$a0 < $x1 + $least_halo - 0.01 && $a1 > $x0 - $least_halo + 0.01 &&
        $b0 < $y1 + $least_halo - 0.01 && $b1 > $y0 - $least_halo + 0.01} {
      incr intruders
      if {$intruders <= 5} { fail "[$inst getName] lies in the halo of $path" }
    }
  }
}
if {$intruders == 0 && $stage ne "global"} {
  pass "no cell within $least_halo um of a macro"
}

# Every channel up to three widths wide has a soft blockage at its middle.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [box_um [$blockage getBBox]] }
}
foreach path $paths {
  lassign [dict get $macro_boxes $path] x0 y0 x1 y1
  foreach other [lrange $paths [expr {[lsearch $paths $path] + 1}] end] {
    lassign [dict get $macro_boxes $other] u0 v0 u1 v1
    set mid_x {}
    if {min($x1, $u1) > max($x0, $u0) && max($v0 - $y1, $y0 - $v1) <= 3 * $least_channel} {
      set mid_x [expr {(max($x0, $u0) + min($x1, $u1)) / 2}]
      set mid_y [expr {(min($y1, $v1) + max($y0, $v0)) / 2}]
    }
    if {min($y1, $v1) > max($y0, $v0) && max($u0 - $x1, $x0 - $u1) <= 3 * $least_channel} {
      set mid_x [expr {(min($x1, $u1) + max($x0, $u0)) / 2}]
      set mid_y [expr {(max($y0, $v0) + min($y1, $v1)) / 2}]
    }
    if {$mid_x eq ""} continue
    set covered 0
    foreach box $soft {
      lassign $box b0 c0 b1 c1
      if {$mid_x >= $b0 && $mid_x <= $b1 && $mid_y >= $c0 && $mid_y <= $c1} { set covered 1 }
    }
    if {!$covered} {
      fail "the channel between $path and $other has no soft blockage"
    }
  }
}

# ===========================================================================
# Pins
# ===========================================================================

proc pin_edge {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set distances [list west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  list [lindex [lsort -stride 2 -index 1 -real $distances] 0] $x $y
}

if {$stage ne "floorplan"} {
  set north_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      fail "pin $name is not placed"
      continue
    }
    lassign [pin_edge $bterm] edge x y
    if {$edge eq "north"} { lappend north_pins [list $name $x] }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $signal_layers} { fail "pin $name lies on $layer" }
      }
    }
    foreach {pattern side low high} $pin_rules {
      if {![string match $pattern $name]} continue
      set along [expr {$side in {west east} ? ($y - $die_y0) / ($die_y1 - $die_y0) : ($x - $die_x0) / ($die_x1 - $die_x0)}]
      if {$edge ne $side || $along < $low - $pin_slack || $along > $high + $pin_slack} {
        fail [format "pin %s is on the %s edge at %.2f, not the %s edge within %.2f to %.2f" $name $edge $along $side $low $high]
      }
    }
  }

  # The clocks are the two eastmost pins of the north edge, the resets next.
  # The derivative has its clocks and resets westmost, in a fixed order.
  if {$compact} {
    set westmost [lmap item [lsort -real -index 1 $north_pins] { lindex $item 0 }]
    if {[lrange $westmost 0 3] ne $clock_pins} {
      fail "the westmost north pins are [lrange $westmost 0 3], not $clock_pins"
    } else {
      pass "clock entry at the northwest corner: [lrange $westmost 0 3]"
    }
  } else {
    set eastmost [lmap item [lsort -real -decreasing -index 1 $north_pins] { lindex $item 0 }]
    if {[lsort [lrange $eastmost 0 1]] ne {axil_clk clk} || [lsort [lrange $eastmost 2 3]] ne {axil_rst_n rst_n}} {
      fail "the eastmost north pins are [lrange $eastmost 0 3], not the clocks and then the resets"
    } else {
      pass "clock entry at the northeast corner: [lrange $eastmost 0 3]"
    }
  }
}

# ===========================================================================
# Scan chains
# ===========================================================================

proc is_buffer {inst} {
  regexp {__(clk)?(buf|inv|dlygate|dlymetal)\w*_\d+$} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {[regexp {clkp_\d+$} [[$cell getMaster] getName]]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan data pins and ports that a net reaches through buffers.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $found
}

if {$stage ne "floorplan"} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} { dict set scan_flops $inst 0 }
  }

  set chained 0
  set chain_members {}
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set want [lindex $chain_clocks $chain]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    set ended 0
    set clocks {}
    set members {}
    while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
      set loads [scan_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lmap item [lsearch -all -inline -index 0 $loads port] { lindex $item 1 }]
      if {"scan_out\[$chain\]" in $ports} {
        set ended 1
        break
      }
      if {[llength $flops] != 1} {
        fail "chain $chain breaks after $length flops: [llength $flops] scan inputs follow"
        break
      }
      set last [lindex $flops 0 1]
      lappend members [$last getName]
      dict incr scan_flops $last
      incr length
      dict set clocks [clock_port [$last findITerm [expr {[$last findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]]] 1
      set net [[$last findITerm Q] getNet]
    }
    incr chained $length
    # the last flop of a broken chain feeds nothing
    dict set chain_members $chain [expr {$ended ? $members : [lrange $members 0 end-1]}]
    if {!$ended} {
      fail "chain $chain does not reach scan_out\[$chain\]"
      continue
    }
    if {[dict keys $clocks] ne [list $want]} {
      fail "chain $chain is clocked by [dict keys $clocks], not $want"
    }
    if {$last ne "" && [string match *reset_sync*stage1* [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    pass [format "chain %d on %-8s %5d flops" $chain $want $length]
  }

  set left_out 0
  dict for {inst count} $scan_flops {
    if {$count != 1} { incr left_out }
  }
  if {$left_out} {
    fail "$left_out of [dict size $scan_flops] scan flops are in no chain or in several"
  }

  # The derivative's CONFIG error flag comes from the patched RTL and must
  # be shifted on the register clock's chain.
  if {$compact} {
    set flag [$block findInst $error_flag]
    if {$flag eq "NULL"} {
      fail "the layout has no error flag flop $error_flag"
    } elseif {![regexp {^sky130_fd_sc_hd__se?df} [[$flag getMaster] getName]]} {
      fail "the error flag $error_flag is a [[$flag getMaster] getName], not a scan flop"
    } else {
      set on {}
      dict for {chain members} $chain_members {
        set position [lsearch -exact $members $error_flag]
        if {$position >= 0} { dict set on $chain [list [expr {$position + 1}] [llength $members]] }
      }
      set chain [lindex [dict keys $on] 0]
      if {[dict size $on] != 1 || [lindex $chain_clocks $chain] ne "axil_clk"} {
        fail "the error flag $error_flag is stitched into chains {[dict keys $on]}, not the axil_clk chain"
      } else {
        pass [format "error flag on chain %d (axil_clk), flop %d of %d" $chain {*}[dict get $on $chain]]
      }
    }
  }
  # spare flops stay off the chains
  set plain 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} { incr plain }
  }
  if {$plain} {
    fail "$plain flops have no scan"
  }

  # scan_en reaches every scan enable through a buffer tree
  set reached 0
  set widest 0
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        incr reached
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  set flop_count [dict size $scan_flops]
  if {$reached < $flop_count} {
    fail "scan_en reaches $reached of $flop_count scan enables"
  }
  # The repair after placement builds the tree; global placement keeps
  # none of its trial buffers, so the width counts from the placed stage.
  if {$stage eq "placed" && $widest > $widest_tree_net} {
    fail "a net of the scan_en tree has $widest pins, over $widest_tree_net"
  } else {
    pass "scan_en reaches $reached scan enables, at most $widest pins a net"
  }
}

# ===========================================================================
# Spare cells
# ===========================================================================

# Every logic cell has a spare cluster within reach, each cluster holds the
# whole mix behind its own tie cell, and no spare is on a scan chain. The
# clusters are placed ahead of legalization, after global placement.
if {$stage eq "placed"} {
  set clusters [dict create]
  set logic {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_(\w+?)(_\d+)?$} $name -> cluster kind]} {
      dict lappend clusters $cluster $kind
      if {$kind eq "tie"} {
        dict set anchors $cluster [box_um [$inst getBBox]]
      }
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {__(fill|decap|tapvpwrvgnd|diode)_} $master]} continue
    lappend logic [box_um [$inst getBBox]]
  }
  set mix [lsort [concat tie [setting LYSSA_SPARE_CELLS]]]
  set register_mix {}
  if {$compact} {
    set register_mix [lsort [concat tie [setting LYSSA_REGISTER_SPARE_CELLS]]]
  }
  set register_clusters {}
  set places {}
  dict for {cluster kinds} $clusters {
    if {$compact && [lsort $kinds] eq $register_mix} {
      lappend register_clusters $cluster
    } elseif {[lsort $kinds] ne $mix} {
      fail "spare cluster $cluster holds [lsort $kinds], not $mix"
    }
    if {![dict exists $anchors $cluster]} continue
    lassign [dict get $anchors $cluster] x0 y0 x1 y1
    lappend places [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  set farthest 0.0
  foreach box $logic {
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set least Inf
    foreach place $places {
      set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
      if {$distance < $least} { set least $distance }
    }
    if {$least > $farthest} { set farthest $least }
  }
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      if {[string match scan* [[$iterm getNet] getName]]} {
        fail "spare [$inst getName] is on scan net [[$iterm getNet] getName]"
      }
    }
  }
  if {[dict size $clusters] == 0} {
    fail "the layout holds no spare cells"
  } elseif {$farthest > $spare_reach} {
    fail [format "a logic cell lies %.0f um from its nearest spare cluster, over %.0f" $farthest $spare_reach]
  } else {
    pass [format "%d spare clusters, every logic cell within %.0f um of one" [dict size $clusters] $farthest]
  }
}

# The derivative's register cluster stands beside the register block's read
# decode: the cells within three gates of the data pins of the read data
# flops, as the spare cell hook finds them.
if {$stage eq "placed" && $compact} {
  set decode {}
  set seen [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    if {[string match u_regs.u_axil.s_axil_rdata* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      lappend frontier [[$inst findITerm D] getNet]
    }
  }
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__s?e?df} [[$inst getMaster] getName]]} continue
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend decode [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} { lappend next [$input getNet] }
        }
      }
    }
    set frontier $next
  }

  if {[llength $register_clusters] != 1} {
    fail "[llength $register_clusters] spare clusters hold the register mix $register_mix, not one"
  } elseif {[llength $decode] == 0} {
    fail "no read decode cells found behind u_regs.u_axil.s_axil_rdata*"
  } elseif {![info exists anchors] || ![dict exists $anchors [lindex $register_clusters 0]]} {
    fail "register spare cluster [lindex $register_clusters 0] has no tie cell"
  } else {
    set centre_x [tcl::mathop::/ [tcl::mathop::+ {*}[lmap point $decode { lindex $point 0 }]] [llength $decode]]
    set centre_y [tcl::mathop::/ [tcl::mathop::+ {*}[lmap point $decode { lindex $point 1 }]] [llength $decode]]
    set cluster [lindex $register_clusters 0]
    lassign [dict get $anchors $cluster] x0 y0 x1 y1
    set distance [expr {hypot(($x0 + $x1) / 2 - $centre_x, ($y0 + $y1) / 2 - $centre_y)}]
    if {$distance > $register_reach} {
      fail [format "register spare cluster %s stands %.1f um from the centre of the read decode, over %.0f" \
        $cluster $distance $register_reach]
    } else {
      pass [format "register spare cluster %s %.1f um from the centre of %d read decode cells" \
        $cluster $distance [llength $decode]]
    }
  }
}

# ===========================================================================
# Result
# ===========================================================================

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] violations at $stage"
  exit 1
}
puts "check_floorplan: $stage layout meets its targets"
