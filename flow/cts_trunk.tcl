# ---------------------------------------------------------------------------
# cts_trunk.tcl: clock trunk, taps and tree settings
# ---------------------------------------------------------------------------

# Hooks run inside a procedure: what the procedures below and the tree's
# second hook share is global.
global lyssa_sram_clocks lyssa_trunk lyssa_taps lyssa_register_tap trunk_cells inverter reach split trunk_macros

source $::env(LYSSA_ROOT)/flow/place.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc nearest {x y points} {
  set best 0
  set least Inf
  set index 0
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $least} {
      set least $distance
      set best $index
    }
    incr index
  }
  return $best
}

# ===========================================================================
# SRAM clock pins
# ===========================================================================

# The tree builder would put the SRAMs on a tree of their own that reaches
# them well before the flops, so their pins leave the clock net here and
# join leaves of the register tree once it is built.
set lyssa_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend lyssa_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_trunk: [llength $lyssa_sram_clocks] SRAM clock pins held off the tree"

# ===========================================================================
# Clock gates beside their flops
# ===========================================================================

# A clock gate can stand far from its flops, all in one place, by the logic
# of its enable: the motion vector banks' gates stood 700 to 900 um from
# theirs, so that the gate joined another cluster's tap and its flops came
# out 0.2 ns before the rest of the clock. Such a gate, more than
# LYSSA_GATE_SPLIT um from the centre of its flops and farther from it than
# any of them, moves there. A gate whose flops spread widely stays: four
# such gates moved to nearly one centre crowded their trees' roots into one
# gcell, a met1 edge over capacity.
set gate_split $::env(LYSSA_GATE_SPLIT)
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
  set points [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    centre [$iterm getInst]
  }]
  if {[llength $points] == 0} continue
  lassign [mean_point $points] x y
  lassign [centre $inst] gx gy
  set spread [tcl::mathfunc::max {*}[lmap point $points { expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)} }]]
  set distance [expr {abs($x - $gx) + abs($y - $gy)}]
  if {$distance <= $gate_split || $distance <= $spread} continue
  set box [$inst getBBox]
  $inst setLocation [expr {[dbu $x] - [$box getDX] / 2}] [expr {[dbu $y] - [$box getDY] / 2}]
  puts [format "cts_trunk: %s moved %.0f um to its %d flops" [$inst getName] [expr {abs($x - $gx) + abs($y - $gy)}] [llength $points]]
  incr moved_gates
}
puts "cts_trunk: $moved_gates clock gates moved to their flops"

# ===========================================================================
# Clusters
# ===========================================================================

# The window's clock gates form a cluster of their own; the flops are split
# by k-means from a grid of starting centres, columns by rows.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gates [list $iterm {*}[centre $inst]]
  } else {
    lappend sinks [list $iterm {*}[centre $inst]]
  }
}

lassign $::env(LYSSA_CLOCK_TAPS) columns rows
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set centres {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend centres [list \
      [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $columns}] \
      [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $rows}]]
  }
}

for {set round 0} {$round < 20} {incr round} {
  set groups [dict create]
  foreach sink $sinks {
    dict lappend groups [nearest {*}[lrange $sink 1 2] $centres] $sink
  }
  set members {}
  set moved {}
  for {set k 0} {$k < [llength $centres]} {incr k} {
    set group [expr {[dict exists $groups $k] ? [dict get $groups $k] : {}}]
    lappend members $group
    if {[llength $group] == 0} {
      lappend moved [lindex $centres $k]
    } else {
      lappend moved [mean_point [lmap sink $group { lrange $sink 1 2 }]]
    }
  }
  if {$moved eq $centres} break
  set centres $moved
}

# ===========================================================================
# Trunk
# ===========================================================================

# Inverters, because a clkbuf_16 costs 0.5 ns a stage at the slow corner
# and an inverter half that. Root in the top row under the clock pin,
# stages at most a reach apart to a hub at the middle of the sinks, and for
# each cluster a first-level inverter beside the branch point and a tap at
# the sink nearest the cluster's centre. Every tap lies an even number of
# stages from the pin. The gated cluster branches off the first spine
# stage, two or more stages before the others, which makes up for the
# gates' own delay.
set inverter [$db findMaster $::env(LYSSA_TRUNK_INVERTER)]
set trunk_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend trunk_macros [list [expr {[um [$box xMin]] - 10.0}] [expr {[um [$box yMin]] - 10.0}] \
    [expr {[um [$box xMax]] + 10.0}] [expr {[um [$box yMax]] + 10.0}]]
}
set split    $::env(LYSSA_TRUNK_SPLIT)
set reach    $::env(LYSSA_TRUNK_REACH)
set lyssa_trunk [list [$clock_net getName]]
set trunk_cells {}

# A net never takes its driver's name: parasitic files write a net's nodes
# as NAME:N, which readers then take for a pin of the instance NAME.
proc add_stage {name x y input} {
  global inverter lyssa_trunk trunk_cells
  set inst [odb::dbInst_create [ord::get_db_block] $inverter $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create [ord::get_db_block] ${name}_y]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  lappend trunk_cells $name
  lappend lyssa_trunk [$net getName]
  return $net
}

# Stages at equal steps along the way, x first, the last one at the end; an
# odd or even count as asked, and at least the count given. Returns the
# output net of each stage.
# Length of an L-shaped run, x first or y first, that lies over a macro
# and its halo
proc over_macros {x0 y0 x1 y1 x_first} {
  global trunk_macros
  if {$x_first} {
    set legs [list [list $x0 $y0 $x1 $y0] [list $x1 $y0 $x1 $y1]]
  } else {
    set legs [list [list $x0 $y0 $x0 $y1] [list $x0 $y1 $x1 $y1]]
  }
  set over 0.0
  foreach leg $legs {
    lassign $leg a0 b0 a1 b1
    foreach box $trunk_macros {
      lassign $box m0 n0 m1 n1
      set sx [expr {max(min($a0, $a1), $m0)}]
      set ex [expr {min(max($a0, $a1), $m1)}]
      set sy [expr {max(min($b0, $b1), $n0)}]
      set ey [expr {min(max($b0, $b1), $n1)}]
      if {$ex >= $sx && $ey >= $sy} {
        set over [expr {$over + ($ex - $sx) + ($ey - $sy)}]
      }
    }
  }
  return $over
}

proc run_to {net from to prefix parity {least 1}} {
  global reach
  lassign $from x0 y0
  lassign $to x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set stages [expr {max($least, int(ceil($length / $reach)))}]
  if {$stages % 2 != $parity} { incr stages }
  # In the compact derivative (LYSSA_TRUNK_AVOID) a run goes y first where
  # that crosses less macro: x first, the trunk to taps beyond the
  # northeast macros had its stages legalized off them and was routed on
  # met1 and met2 around them, off the trunk rule (run 019, layout F).
  set x_first 1
  if {[info exists ::env(LYSSA_TRUNK_AVOID)] && $::env(LYSSA_TRUNK_AVOID)} {
    if {[over_macros $x0 $y0 $x1 $y1 0] < [over_macros $x0 $y0 $x1 $y1 1]} { set x_first 0 }
  }
  set nets {}
  for {set i 1} {$i <= $stages} {incr i} {
    set along [expr {$length * $i / $stages}]
    if {!$x_first} {
      if {$along <= abs($dy)} {
        set x $x0
        set y [expr {$y0 + ($dy < 0 ? -$along : $along)}]
      } else {
        set x [expr {$x0 + ($dx < 0 ? -1 : 1) * ($along - abs($dy))}]
        set y $y1
      }
    } elseif {$along <= abs($dx)} {
      set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
    }
    set name [expr {$i == $stages ? $prefix : "${prefix}_$i"}]
    set net [add_stage $name $x $y $net]
    lappend nets [list $net $x $y]
  }
  return $nets
}

# A first-level stage part way from the branch point, then stages to the
# tap, which is the last one; its net goes to the tree builder.
proc add_tap {k from_net from at group} {
  global split lyssa_trunk lyssa_taps
  lassign $from fx fy
  lassign $at tx ty
  set first [list [expr {$fx + $split * ($tx - $fx)}] [expr {$fy + $split * ($ty - $fy)}]]
  set branch_net [add_stage clk_trunk_$k {*}$first $from_net]
  set tap_net [lindex [run_to $branch_net $first $at clk_tap_$k 1] end 0]
  set lyssa_trunk [lrange $lyssa_trunk 0 end-1]
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend lyssa_taps [$tap_net getName]
  puts [format "cts_trunk: tap %-6s at %7.1f %7.1f, %5d sinks, first level at %7.1f %7.1f" $k $tx $ty \
    [llength $group] {*}$first]
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [expr {$core_y1 - 2.0}]]
set hub  [mean_point [lmap sink [concat $sinks $gates] { lrange $sink 1 2 }]]
set root_net [add_stage clk_trunk_root {*}$root $clock_net]

# The spine turns west 50 um below the core edge: along the top row the
# router narrowed the root net to squeeze past the north pins' wiring.
set lane [list [lindex $root 0] [expr {[lindex $root 1] - 50.0}]]
set spine [run_to $root_net $lane $hub clk_trunk_hub 1]
lassign [lindex $spine end] hub_net
puts [format "cts_trunk: hub at %7.1f %7.1f, %d spine stages after the root" {*}$hub [llength $spine]]

set lyssa_taps {}
set k 0
foreach centre $centres group $members {
  if {[llength $group] == 0} continue
  set at [lrange [lindex $group [nearest {*}$centre [lmap sink $group { lrange $sink 1 2 }]]] 1 2]
  add_tap $k $hub_net $hub $at $group
  incr k
}

# Gated taps: one for the window's clock gates, and one for the other clock
# gates of each cluster, at the gate nearest their centre. A gate far from
# the window on the window's tap would pull the window's flops late with its
# long branch. A gate and the tree behind it take about two trunk stages,
# so the gated branches leave from roots of their own under the pin, each
# an odd number of stages from its tap and at least two fewer than the
# cluster taps behind the spine. Hung on the first spine stage instead, six
# branches slowed that stage, and every tap behind it, by about 0.3 ns.
set window_gates [dict create]
set bank_gates [dict create]
foreach gate $gates {
  if {[string match u_context.u_window.* [[[lindex $gate 0] getInst] getName]]} {
    dict lappend window_gates [nearest {*}[lrange $gate 1 2] $centres] $gate
  } else {
    dict lappend bank_gates [nearest {*}[lrange $gate 1 2] $centres] $gate
  }
}

# In the compact derivative (LYSSA_BANK_JOIN = exchange), bank gates whose
# flops exchange data join one group, so that a wide transfer between two
# banks stays below one gated tap rather than crossing two: the gates are
# paired by the flop-to-flop paths (up to LYSSA_BANK_DEPTH gates deep)
# between their flops, pairs of at least LYSSA_BANK_PATHS paths are merged
# in order of their paths while the merged gates stay within
# LYSSA_BANK_SPREAD um of their centre, and each merged set takes the
# cluster nearest its centre.
if {[info exists ::env(LYSSA_BANK_JOIN)] && $::env(LYSSA_BANK_JOIN) eq "exchange"} {
  set bank_list {}
  dict for {k group} $bank_gates { lappend bank_list {*}$group }
  set gate_of [dict create]
  set index 0
  foreach gate $bank_list {
    foreach iterm [[[[[lindex $gate 0] getInst] findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} { dict set gate_of [[$iterm getInst] getName] $index }
    }
    incr index
  }
  set depth_limit $::env(LYSSA_BANK_DEPTH)
  set weights [dict create]
  dict for {flop from} $gate_of {
    set inst [$block findInst $flop]
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
    set frontier [list [$q getNet]]
    set seen [dict create]
    for {set depth 0} {$depth < $depth_limit && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set sink [$iterm getInst]
          set master [[$sink getMaster] getName]
          if {[dict exists $gate_of [$sink getName]]} {
            set to [dict get $gate_of [$sink getName]]
            if {$to != $from} {
              set pair [list [expr {min($from, $to)}] [expr {max($from, $to)}]]
              dict incr weights $pair
            }
            continue
          }
          if {[regexp {__s?e?df|dlclkp|sram} $master] || [[$sink getMaster] isBlock]} continue
          foreach out [$sink getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
      set frontier $next
    }
  }
  # union of gates, by paths
  set parent {}
  for {set i 0} {$i < [llength $bank_list]} {incr i} { lappend parent $i }
  proc bank_root {i} {
    upvar 1 parent parent
    while {[lindex $parent $i] != $i} { set i [lindex $parent $i] }
    return $i
  }
  set pairs {}
  dict for {pair paths} $weights { lappend pairs [list {*}$pair $paths] }
  set merged 0
  foreach entry [lsort -integer -decreasing -index 2 $pairs] {
    lassign $entry a b paths
    if {$paths < $::env(LYSSA_BANK_PATHS)} break
    set ra [bank_root $a]
    set rb [bank_root $b]
    if {$ra == $rb} continue
    set members_ab {}
    for {set i 0} {$i < [llength $bank_list]} {incr i} {
      if {[bank_root $i] in [list $ra $rb]} { lappend members_ab [lrange [lindex $bank_list $i] 1 2] }
    }
    lassign [mean_point $members_ab] mx my
    set spread [tcl::mathfunc::max {*}[lmap point $members_ab { expr {abs([lindex $point 0] - $mx) + abs([lindex $point 1] - $my)} }]]
    if {$spread > $::env(LYSSA_BANK_SPREAD)} continue
    lset parent $rb $ra
    incr merged
    puts [format "cts_trunk: bank gates %s and %s joined, %d paths" \
      [[[lindex [lindex $bank_list $a] 0] getInst] getName] [[[lindex [lindex $bank_list $b] 0] getInst] getName] $paths]
  }
  set sets [dict create]
  for {set i 0} {$i < [llength $bank_list]} {incr i} { dict lappend sets [bank_root $i] [lindex $bank_list $i] }
  set bank_gates [dict create]
  dict for {r group} $sets {
    lassign [mean_point [lmap gate $group { lrange $gate 1 2 }]] mx my
    dict lappend bank_gates [nearest $mx $my $centres] {*}$group
  }
  puts "cts_trunk: [llength $bank_list] bank gates, [dict size $weights] exchanging pairs, $merged joined"
}

# The bank gates drive up to 64 flops each, and behind a gate of the
# smallest size the tree builder spent two levels and about 0.65 ns: they
# take the largest size.
set strong_gate [$db findMaster $::env(LYSSA_BANK_GATE)]
dict for {k group} $bank_gates {
  foreach gate $group {
    [[lindex $gate 0] getInst] swapMaster $strong_gate
  }
}

set gated_groups {}
foreach k [lsort -integer [dict keys $window_gates]] {
  lappend gated_groups gated_$k [dict get $window_gates $k]
}
foreach k [lsort -integer [dict keys $bank_gates]] {
  lappend gated_groups bank_$k [dict get $bank_gates $k]
}

# Each gated root, beside the clk root in the top row, drives at most the
# branches given; its stages start from a lane 75 um below the core edge.
set per_root $::env(LYSSA_GATED_BRANCHES)
set width    [um [$inverter getWidth]]
# They step from the clk root towards the middle of the core, so that a
# clock pin near a corner keeps its gated roots inside the core.
set root_step [expr {[lindex $root 0] > ($core_x0 + $core_x1) / 2 ? -1 : 1}]
# A gated tap near the pins still needs two trunk stages between its root
# and itself (LYSSA_GATED_LEAST stages in the run, the compact derivative),
# so that the first two buffer levels stay trunk.
set gated_least [expr {[info exists ::env(LYSSA_GATED_LEAST)] ? $::env(LYSSA_GATED_LEAST) : 1}]
set index    0
foreach {name group} $gated_groups {
  set root_index [expr {$index / $per_root}]
  if {$index % $per_root == 0} {
    set gated_root [list [expr {[lindex $root 0] + $root_step * ($root_index + 1) * ($width + 1.0)}] [lindex $root 1]]
    set gated_root_net [add_stage clk_trunk_gated_root_$root_index {*}$gated_root $clock_net]
    set gated_lane [list [lindex $gated_root 0] [expr {[lindex $gated_root 1] - 75.0}]]
  }
  set gate_centre [mean_point [lmap sink $group { lrange $sink 1 2 }]]
  set at [lrange [lindex $group [nearest {*}$gate_centre [lmap sink $group { lrange $sink 1 2 }]]] 1 2]
  set tap_net [lindex [run_to $gated_root_net $gated_lane $at clk_tap_$name 1 $gated_least] end 0]
  set lyssa_trunk [lrange $lyssa_trunk 0 end-1]
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend lyssa_taps [$tap_net getName]
  puts [format "cts_trunk: tap %-6s at %7.1f %7.1f, %5d gates, from gated root %d" $name {*}$at [llength $group] $root_index]
  incr index
}
# ===========================================================================
# Register clock trunk
# ===========================================================================

# axil_clk enters beside clk and reaches the register block's flops far to
# the west. Its trunk takes the same rule: a root under the pin, then at
# least three stages along the lane to a tap at the flop nearest their
# centre, so that the pin net and the nets of the first two buffer levels
# are all trunk. The tree builder works below the tap.
set register_pin  [$block findBTerm axil_clk]
set register_net  [$register_pin getNet]
set register_sinks {}
foreach iterm [$register_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend register_sinks [list $iterm {*}[centre [$iterm getInst]]]
}
set pin_box [[lindex [$register_pin getBPins] 0] getBBox]
# The root stands in the top row centred under the pin, beside the clk root,
# so that the pin net drops straight to it on met2: placed 20 um lower, the
# router took that net up to met4 through a short met3 piece at the pin's
# own width.
set register_root [list [expr {[um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] - [um [$inverter getWidth]] / 2}] \
  [expr {$core_y1 - 2.0}]]
set register_centre [mean_point [lmap sink $register_sinks { lrange $sink 1 2 }]]
set register_at [lrange [lindex $register_sinks \
  [nearest {*}$register_centre [lmap sink $register_sinks { lrange $sink 1 2 }]]] 1 2]

lappend lyssa_trunk [$register_net getName]
set register_root_net [add_stage axil_trunk_root {*}$register_root $register_net]
# a lane of its own, 50 um south of the clk spine's
set register_lane [list [lindex $register_root 0] [expr {[lindex $register_root 1] - 100.0}]]
set register_tap_net [lindex [run_to $register_root_net $register_lane $register_at axil_tap 1 3] end 0]
set lyssa_trunk [lrange $lyssa_trunk 0 end-1]
foreach sink $register_sinks {
  set iterm [lindex $sink 0]
  $iterm disconnect
  $iterm connect $register_tap_net
}
set lyssa_register_tap [$register_tap_net getName]
puts [format "cts_trunk: axil_clk tap at %7.1f %7.1f, %d sinks" {*}$register_at [llength $register_sinks]]
global_connect

# twice the width and spacing on the trunk's layers
create_ndr -name clk_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach name $lyssa_trunk {
  assign_ndr -ndr clk_trunk -net $name
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $lyssa_trunk]

# ===========================================================================
# Tree builder
# ===========================================================================

# The builder works below the taps, behind each window clock gate and on
# the whole register clock. A gate left to drive its eight flops alone gave
# them up to 350 ps of slew at the typical corner, and a buffer amid the
# worst of them still 200 ps; behind the builder's stages they come out
# later, which the early branch of their tap and the balance after the tree
# absorb.
set gated_nets {}
foreach sink $gates {
  set net [[[[lindex $sink 0] getInst] findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend gated_nets [$net getName] }
}
# Options of the tool's own, such as a bound on skew, come from the make
# include of the tools.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -clk_nets [concat $lyssa_taps $gated_nets $lyssa_register_tap]]
if {[info exists ::env(LYSSA_TREE_OPTIONS)]} {
  lappend ::env(CTS_ARGS) {*}$::env(LYSSA_TREE_OPTIONS)
}
puts "cts_trunk: taps $lyssa_taps $lyssa_register_tap, [llength $gated_nets] gated nets, trunk nets $lyssa_trunk"
