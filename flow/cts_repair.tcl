# ---------------------------------------------------------------------------
# cts_repair.tcl: SRAM clocks, tree balance and timing repair
# ---------------------------------------------------------------------------

global lyssa_sram_clocks lyssa_trunk lyssa_taps lyssa_register_tap

set block [ord::get_db_block]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_centre {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {master} {
  regexp {__\w*(buf|inv)\w*_\d+$} $master
}

# ===========================================================================
# SRAM clock pins
# ===========================================================================

# Nets of the register tree behind each tap, through repeaters alone.
proc tree_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_repeater [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# Leaves: driven by a tree repeater and reaching flops.
set leaves {}
foreach tap $lyssa_taps {
  foreach net [tree_nets [$block findNet $tap]] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} {
        incr flops
      }
    }
    if {$driver eq "" || $flops == 0} continue
    lappend leaves [list [$driver getInst] {*}[box_centre [$driver getBBox]]]
  }
}

# Each SRAM clock pin gets a copy of the nearest leaf's driver, fed from
# the same net, beside the pin: at the depth of the flops without their
# leaf's load.
set copies 0
foreach pin $lyssa_sram_clocks {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [box_centre [$iterm getBBox]] x y
  set best ""
  set least Inf
  foreach leaf $leaves {
    lassign $leaf driver lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $least} {
      set least $distance
      set best $driver
    }
  }
  set copy [odb::dbInst_create $block [$best getMaster] sram_clock_$copies]
  $copy setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_${copies}_y]
  $net setSigType CLOCK
  foreach term [$best getITerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term isOutputSignal]} {
      [$copy findITerm [[$term getMTerm] getName]] connect $net
    } elseif {[$term getNet] ne "NULL"} {
      [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
    }
  }
  $iterm connect $net
  incr copies
  puts [format "cts_repair: %s/%s beside a copy of %s, %.0f um away" $inst_name $pin_name [$best getName] $least]
}
global_connect
detailed_placement

# ===========================================================================
# Constraints after the tree
# ===========================================================================

# Port budgets count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(LYSSA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===========================================================================
# Weak tree repeaters
# ===========================================================================

# The tree builder can leave a small repeater on a long net: at 12.0 ns one
# clkbuf_4 drove 0.167 pF to three leaves across the window (0.95 ns of
# slew here, 0.79 ns with the kit's max extraction rules) and landed its
# nine flops 0.06 ns after the rest of the tree, over the insertion limit.
# A tree repeater whose output slew at the slow corner is over
# LYSSA_TREE_SLEW takes the next drive of its family until it is under, up
# to drive 16, before the balance below measures the branches.
proc output_slew {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return 0.0
}

set db [ord::get_db]
set strengthened 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*__(clkinv|inv|clkbuf|buf))_(\d+)$} $master -> family kind drive]} continue
  set before [output_slew $inst]
  if {$before <= $::env(LYSSA_TREE_SLEW)} continue
  set slew $before
  foreach size {2 4 6 8 12 16} {
    if {$size <= $drive || $slew <= $::env(LYSSA_TREE_SLEW)} continue
    set bigger [$db findMaster ${family}_$size]
    if {$bigger eq "NULL"} continue
    $inst swapMaster $bigger
    estimate_parasitics -placement
    set slew [output_slew $inst]
  }
  incr strengthened
  puts [format "cts_repair: %s %s to %s, slew %.3f to %.3f ns" [$inst getName] $master \
    [[$inst getMaster] getName] $before $slew]
}
puts "cts_repair: $strengthened tree repeaters strengthened"

# ===========================================================================
# Balance
# ===========================================================================

# Late arrival, at the slow corner, of what the clock's rising edge makes
# at the pin: a rise, or a fall behind an odd count of inverters.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r \\S+:(\\S+) f \\S+:(\\S+)" $text -> rise fall]} {
    error "cts_repair: no $clock edge at $pin"
  }
  expr {[string is double -strict $rise] ? $rise : $fall}
}

# Flop clock pins behind a net, through repeaters and clock gates.
proc flop_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__s?e?df} $master]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[is_repeater $master] || [string match *dlclkp* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $pins
}

# Mean arrival over at most 200 flops spread through the list.
proc mean_arrival {pins clock} {
  set step [expr {max(1, [llength $pins] / 200)}]
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set sum [expr {$sum + [arrival [lindex $pins $i] $clock]}]
    incr count
  }
  expr {$sum / $count}
}

# Driver of a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
}

# A padding cell taken out again, its loads back on its input net
proc unpad {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set held {}
  foreach iterm [concat [$output getITerms] [$input getITerms]] {
    set cell [$iterm getInst]
    if {[$cell isDoNotTouch]} {
      lappend held $cell
      $cell setDoNotTouch 0
    }
  }
  foreach net [list $input $output] {
    $net setDoNotTouch 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $input setDoNotTouch 1
  foreach cell $held {
    if {$cell ne $inst} {
      $cell setDoNotTouch 1
    }
  }
}

# A gate and the repeaters of its branch at drive 8 at least
proc upsize_branch {gate} {
  set db [ord::get_db]
  set gate_cell $::env(LYSSA_BANK_GATE)
  if {[[$gate getMaster] getName] ne $gate_cell} {
    $gate swapMaster [$db findMaster $gate_cell]
  }
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![is_repeater $master]} continue
      if {[regexp {^(.*__(clkinv|inv|clkbuf|buf))_(\d+)$} $master -> family kind drive] && $drive < 8} {
        set bigger [$db findMaster ${family}_8]
        if {$bigger ne "NULL"} {
          $inst swapMaster $bigger
        }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}

# Delay cells ahead of a cell's input, beside it, until its arrival has
# grown by the delay asked, within the tolerance. Each step takes the
# longest cell of the list that does not pass the delay left, found by
# measuring and swapping to the next shorter one, and a step that brings
# the arrival less than the tolerance nearer is taken out. A tap driver takes an end
# buffer first and the delay cells ahead of that, so that no delay cell
# drives the tap's large inverter (0.43 ns of slew at the slow corner).
# Trunk cells and nets are under dont_touch and are freed around each step.
# New nets take the trunk's rule unless another is given.
proc pad {inst_name pin_name clock delay x y prefix {end ""} {rule clk_trunk}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells $::env(LYSSA_BALANCE_CELLS)
  set tolerance $::env(LYSSA_BALANCE_TOLERANCE)
  set pin $inst_name/$pin_name
  set start [arrival $pin $clock]
  set count 0
  set names {}
  set target_pin $pin
  set masters [lmap cell $cells { $db findMaster $cell }]
  if {$delay < $tolerance} {
    return {}
  }
  if {$end ne ""} {
    set masters [linsert $masters 0 [$db findMaster $end]]
  }
  while {$count < 12} {
    set left [expr {$delay - ([arrival $pin $clock] - $start)}]
    if {$left < $tolerance && $count > 0} break
    set net [get_nets -of_objects [get_pins $target_pin]]
    set neighbours [get_cells -of_objects [get_pins -of_objects $net]]
    unset_dont_touch $net
    unset_dont_touch $neighbours
    set name ${prefix}_$count
    set before [arrival $pin $clock]
    insert_buffer -buffer_cell [[lindex $masters 0] getName] -load_pins [get_pins $target_pin] \
      -location [list $x [expr {$y + 6.0 * $count}]] -buffer_name $name -net_name ${name}_y
    set_dont_touch $net
    set_dont_touch $neighbours
    # the new cell's name carries a number after the one asked
    lassign [split $target_pin /] load_name load_pin
    set inst [driver_of [[[$block findInst $load_name] findITerm $load_pin] getNet]]
    if {$inst eq "" || ![string match ${name}* [$inst getName]]} {
      error "cts_repair: no buffer $name ahead of $target_pin"
    }
    set name [$inst getName]
    estimate_parasitics -placement
    set first [expr {$end ne "" && $count == 0}]
    if {!$first} {
      # swap to shorter cells while the step would pass the delay left
      foreach master [lrange $masters 1 end] {
        if {[arrival $pin $clock] - $before <= $left + $tolerance} break
        $inst swapMaster $master
        estimate_parasitics -placement
      }
    }
    # a step that brings the arrival less than the tolerance nearer is
    # taken out
    set now [arrival $pin $clock]
    if {abs($delay - ($now - $start)) > abs($delay - ($before - $start)) - $tolerance} {
      unpad $name
      estimate_parasitics -placement
      break
    }
    lappend names $name
    incr count
    if {$first} {
      set target_pin $name/A
      set masters [lrange $masters 1 end]
    }
    if {[arrival $pin $clock] - $start > $delay - $tolerance} break
  }
  # The cells go in a row by their order in the chain, from the feed on:
  # stacked a row apart, the last delay cell drove the end buffer across
  # two rows, and the router took that 15.6 um link on met2, off the
  # trunk's rule, in every round of the trunk repair.
  set chain {}
  lassign [split $target_pin /] load_name load_pin
  set inst [driver_of [[[$block findInst $load_name] findITerm $load_pin] getNet]]
  while {$inst ne "" && [$inst getName] in $names} {
    set chain [linsert $chain 0 [$inst getName]]
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$end ne "" && [llength $names] > 0} {
    lappend chain [lindex $names 0]
  }
  if {[lsort $chain] ne [lsort $names]} {
    error "cts_repair: chain $chain ahead of $pin does not hold $names"
  }
  set units [$block getDbUnitsPerMicron]
  set left [expr {round($x * $units)}]
  foreach name $chain {
    set inst [$block findInst $name]
    $inst setLocation $left [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    set left [expr {$left + [[$inst getMaster] getWidth] + round(0.46 * $units)}]
  }
  estimate_parasitics -placement

  foreach name $names {
    set net [[[$block findInst $name] findITerm X] getNet]
    if {$rule ne ""} {
      assign_ndr -ndr $rule -net [$net getName]
    }
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_cells $name]
  }
  set used [lmap name $names { [[$block findInst $name] getMaster] getName }]
  puts [format "cts_repair: %s later by %.3f ns of %.3f with %d cells: %s" $inst_name \
    [expr {[arrival $pin $clock] - $start}] $delay $count [lmap cell $used { regsub {^sky130_fd_sc_hd__} $cell {} }]]
  return $names
}

# Gates before taps. Behind one gated tap, a gate with few flops comes out
# earlier than one whose flops take two levels of the builder's tree: the
# bank gates spread their tap's flops over up to 0.66 ns. Each gate whose
# flops arrive more than a margin before its tap's mean gets buffers ahead
# of its clock pin, beside it, for the difference.
set gate_margin $::env(LYSSA_GATE_MARGIN)
set gate_pads 0
foreach tap $lyssa_taps {
  set gates {}
  foreach net [tree_nets [$block findNet $tap]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *dlclkp* [[$inst getMaster] getName]]} { lappend gates $inst }
    }
  }
  if {[llength $gates] == 0} continue
  set gate_means {}
  foreach gate $gates {
    set pins [flop_pins [[$gate findITerm GCLK] getNet]]
    if {[llength $pins] == 0} continue
    set pins [lrange $pins 0 15]
    dict set gate_means $gate [expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin clk }]] / [llength $pins]}]
  }
  set target [expr {[tcl::mathop::+ {*}[dict values $gate_means]] / [dict size $gate_means]}]

  # A gate whose flops lie apart gets a deep tree of small cells: at 12.0 ns
  # placement drew one window entry's valid flop 450 um from its seven state
  # flops, and the four levels of inverters behind its gate, one of them a
  # clkinv_2, landed those flops 0.4 ns after the rest of the tree. Such a
  # gate and its branch's cells under drive 8 take drive 8.
  dict for {gate mean} $gate_means {
    if {$mean - $target <= $::env(LYSSA_GATE_LATE)} continue
    set name [$gate getName]
    upsize_branch $gate
    estimate_parasitics -placement
    set pins [lrange [flop_pins [[$gate findITerm GCLK] getNet]] 0 15]
    set after [expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin clk }]] / [llength $pins]}]
    dict set gate_means $gate $after
    puts [format "cts_repair: %s flops from %.3f to %.3f ns against %.3f, branch at drive 8" $name $mean $after $target]
    # In the compact derivative a gate still later than LYSSA_GATE_HOIST ns
    # moves from its leaf onto the tap's own net, and the delay cells below
    # then bring it back to the tap's mean: the binarizer's element word
    # gate, whose 64 flops lie apart, took four levels behind it and stayed
    # 0.66 ns late, the latest sink of the block. Moved at 0.2 ns, 55 gates
    # loaded the taps' nets and every tap came later (run 019, layout K).
    if {[info exists ::env(LYSSA_GATE_HOIST)] && $after - $target > $::env(LYSSA_GATE_HOIST)} {
      set clock_pin [$gate findITerm CLK]
      set leaf [$clock_pin getNet]
      set tap_net [$block findNet $tap]
      if {$leaf ne $tap_net} {
        unset_dont_touch [get_nets [$leaf getName]]
        unset_dont_touch [get_nets [$tap_net getName]]
        $clock_pin disconnect
        $clock_pin connect $tap_net
        estimate_parasitics -placement
        set hoisted [expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin clk }]] / [llength $pins]}]
        dict set gate_means $gate $hoisted
        puts [format "cts_repair: %s onto its tap's net, flops from %.3f to %.3f ns" $name $after $hoisted]
      }
    }
  }
  dict for {gate mean} $gate_means {
    if {$target - $mean <= $gate_margin} continue
    set name [$gate getName]
    lassign [box_centre [$gate getBBox]] x y
    set added [pad $name CLK clk [expr {$target - $mean - $gate_margin / 2}] $x $y gate_pad_$gate_pads "" ""]
    incr gate_pads [llength $added]
  }
  puts [format "cts_repair: %s gates' flops at %.3f ns mean, %d gates" $tap $target [dict size $gate_means]]
}
puts "cts_repair: $gate_pads buffers ahead of clock gates"

# Taps next. The taps' delays are chosen together in whole steps, to give
# the least spread of the taps' mean arrivals with the fewest steps among
# equal spreads, and each tap's delay is then built from delay cells: a
# step of 0.3 ns took one clkbuf_8 in release 1.1 (154 of them), and now
# 1.28 ns takes an end buffer and two delay cells. Bringing each tap within half
# a step of the latest one alone could make a padded tap the new latest: at
# a placement density of 0.40 it padded two taps and left 0.726 ns of skew
# on the routed layout; the joint choice pads three and leaves 0.519.
set means {}
set counts {}
foreach tap $lyssa_taps {
  set pins [flop_pins [$block findNet $tap]]
  dict set means $tap [mean_arrival $pins clk]
  dict set counts $tap [llength $pins]
  puts [format "cts_repair: %s mean arrival %.3f ns, %d flops" $tap [dict get $means $tap] [llength $pins]]
}

proc spread {arrivals} {
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# For each target from half a step under the latest mean to one step past
# it, in steps of 1 ps, every tap takes the count that brings it nearest the target; the
# counts of the least spread, and the fewest buffers among equal spreads,
# are kept. The optimal counts lie within half their spread of its middle,
# so the counts nearest that middle spread no wider, and the search gives
# the least spread within 1 ps. It replaced a search of every choice, which
# on twelve taps spread over 1.6 ns would have taken millions of choices and
# ran out of memory.
proc best_steps {values step} {
  set latest [tcl::mathfunc::max {*}$values]
  set best ""
  for {set i 0} {$i <= int(ceil($step * 1500))} {incr i} {
    set target [expr {$latest - $step / 2 + $i / 1000.0}]
    set choice [lmap value $values { expr {max(0, int(round(($target - $value) / $step)))} }]
    set arrivals [lmap value $values n $choice { expr {$value + $n * $step} }]
    set key [list [format %.3f [spread $arrivals]] [tcl::mathop::+ {*}$choice]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
        ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
      set best [concat $key [list $choice]]
    }
  }
  lindex $best 2
}

set step  $::env(LYSSA_BALANCE_STEP)
set steps [best_steps [dict values $means] $step]
puts [format "cts_repair: tap spread %.3f ns unpadded, %.3f ns planned with steps %s" \
  [spread [dict values $means]] \
  [spread [lmap mean [dict values $means] n $steps { expr {$mean + $n * $step} }]] $steps]

# The cells stand by the stage that feeds the tap, not by the tap: the
# gated tap lies amid the window's crowded logic, where a buffer beside it
# drew 97 um of its trunk net down onto met1.
set balance_cells 0
foreach tap [dict keys $means] n $steps {
  if {$n == 0} continue
  set driver [driver_of [$block findNet $tap]]
  set feed [driver_of [[$driver findITerm A] getNet]]
  lassign [box_centre [$feed getBBox]] x y
  # In the compact derivative (LYSSA_PAD_AT_TAP) the cells stand by the tap
  # driver instead: by a feed 900 um away, the last cell's net ran the
  # whole way through the crowded corridor east of the FIFO, mostly on met1
  # (run 019, layout G).
  if {[info exists ::env(LYSSA_PAD_AT_TAP)] && $::env(LYSSA_PAD_AT_TAP)} {
    lassign [box_centre [$driver getBBox]] x y
  }
  set added [pad [$driver getName] A clk [expr {$n * $step}] $x [expr {$y + 6.0}] \
    [$driver getName]_pad $::env(LYSSA_BALANCE_END)]
  incr balance_cells [llength $added]
}
puts "cts_repair: $balance_cells cells ahead of the taps"

# The mean of clk over its flops, with the taps as padded
set sum 0.0
set total 0
foreach tap [dict keys $means] {
  set mean [mean_arrival [flop_pins [$block findNet $tap]] clk]
  set sum [expr {$sum + $mean * [dict get $counts $tap]}]
  incr total [dict get $counts $tap]
  puts [format "cts_repair: %s mean arrival %.3f ns after balancing" $tap $mean]
}
set clk_mean [expr {$sum / $total}]

# Then axil_clk, whose 183 flops it reaches far sooner, to the mean of clk,
# with delay cells ahead of its tap by the stage that feeds it.
set register_net [[$block findBTerm axil_clk] getNet]
set register_mean [mean_arrival [flop_pins $register_net] axil_clk]
puts [format "cts_repair: axil_clk mean arrival %.3f ns, clk %.3f ns" $register_mean $clk_mean]
if {$clk_mean - $register_mean > $::env(LYSSA_BALANCE_TOLERANCE)} {
  set driver [driver_of [$block findNet $lyssa_register_tap]]
  set feed [driver_of [[$driver findITerm A] getNet]]
  lassign [box_centre [$feed getBBox]] x y
  pad [$driver getName] A axil_clk [expr {$clk_mean - $register_mean}] $x [expr {$y + 6.0}] \
    [$driver getName]_pad $::env(LYSSA_BALANCE_END)
}

# ===========================================================================
# Skew window
# ===========================================================================

# In the compact derivative (LYSSA_SKEW_WINDOW) the balance above leaves
# the sinks spread over 0.80 to 0.96 ns (run 019, layouts H, I, L and M):
# small gates of the input stage come early and far gates late, in steps
# that the taps' whole steps cannot follow. Each clock driver whose earliest
# flop or SRAM clock pin lies more than the window before the latest flop
# gets delay cells ahead of its input, beside it, that bring it to the
# middle of the window: aimed at its edge, a difference of 0.1 ns took no
# cell, since one clkbuf_8 beside a driver adds more (layouts N and O). The
# latest flop, and so the insertion delay, stays.
if {[info exists ::env(LYSSA_SKEW_WINDOW)]} {
  set window $::env(LYSSA_SKEW_WINDOW)
  set groups [dict create]
  set latest 0.0
  # flops of both clocks, and the SRAMs' clock pins on their leaf copies
  set sram_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend sram_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  foreach {port clock} {clk clk axil_clk axil_clk} {
    set pins [flop_pins [[$block findBTerm $port] getNet]]
    if {$port eq "clk"} { lappend pins {*}$sram_pins }
    foreach pin $pins {
      set time [arrival $pin $clock]
      set latest [expr {max($latest, $time)}]
      lassign [split $pin /] inst_name pin_name
      set driver [driver_of [[[$block findInst $inst_name] findITerm $pin_name] getNet]]
      if {$driver eq ""} continue
      set key [list [$driver getName] $clock]
      if {![dict exists $groups $key] || $time < [dict get $groups $key]} {
        dict set groups $key $time
      }
    }
  }
  set trimmed 0
  set trim_cells 0
  dict for {key earliest} $groups {
    lassign $key name clock
    if {$latest - $window - $earliest <= $::env(LYSSA_BALANCE_TOLERANCE)} continue
    set driver [$block findInst $name]
    set pin [expr {[string match *dlclkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    lassign [box_centre [$driver getBBox]] x y
    set added [pad $name $pin $clock [expr {$latest - $window / 2 - $earliest}] $x $y skew_pad_$trimmed "" ""]
    incr trim_cells [llength $added]
    incr trimmed
  }
  puts [format "cts_repair: latest flop at %.3f ns, %d of %d clock drivers brought within %.2f ns of it by %d cells" \
    $latest $trimmed [dict size $groups] $window $trim_cells]
}

# ===========================================================================
# Repair
# ===========================================================================

report_clock_skew

# Setup by sizes, pin swaps and removed buffers first: on release 1.0 the
# full repair met every end by sizing in its first step and then still
# added about 3,000 buffers to keep slack in hand beyond the clock.
# Buffering comes in only where an end still misses.
repair_timing -setup -setup_margin 0 -sequence sizeup,swap -repair_tns 100 \
  -match_cell_footprint -verbose
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -match_cell_footprint -verbose
}
# The compact derivative (LYSSA_CTS_HOLD_MARGIN) repairs hold here only to
# its own smaller margin and leaves the rest to the repair after global
# routing, whose parasitics are nearer sign-off's: at the full margin here,
# 507 of its 1,381 hold cells came from this estimate (run 019, layout
# H).
set cts_hold_margin [expr {[info exists ::env(LYSSA_CTS_HOLD_MARGIN)] ? $::env(LYSSA_CTS_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
repair_timing -hold -hold_margin $cts_hold_margin -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
