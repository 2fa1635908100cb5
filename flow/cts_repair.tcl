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

# Buffers ahead of a cell's input, each beside it, until its arrival has
# grown by the delay asked, within half a step. New nets take the trunk's
# rule.
proc pad {inst_name pin_name clock delay x y} {
  set pin $inst_name/$pin_name
  set start [arrival $pin $clock]
  set step 0
  while {[arrival $pin $clock] - $start < $delay - $::env(LYSSA_BALANCE_STEP) / 2 && $step < 12} {
    # a trunk cell or net under dont_touch takes no buffer
    set net [get_nets -of_objects [get_pins $pin]]
    set cells [get_cells -of_objects [get_pins -of_objects $net]]
    unset_dont_touch $net
    unset_dont_touch $cells
    insert_buffer -buffer_cell $::env(LYSSA_BALANCE_BUFFER) -load_pins [get_pins $pin] \
      -location [list $x [expr {$y + 6.0 * $step}]] -buffer_name ${inst_name}_pad -net_name ${inst_name}_pad_y
    set_dont_touch $net
    set_dont_touch $cells
    estimate_parasitics -placement
    incr step
  }
  foreach net [get_nets -quiet ${inst_name}_pad_y*] {
    assign_ndr -ndr clk_trunk -net [get_name $net]
    set_dont_touch $net
  }
  set_dont_touch [get_cells -quiet ${inst_name}_pad*]
  puts [format "cts_repair: %s later by %.3f ns with %d buffers" $inst_name [expr {[arrival $pin $clock] - $start}] $step]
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
  dict for {gate mean} $gate_means {
    if {$target - $mean <= $gate_margin} continue
    set name [$gate getName]
    set start [arrival $name/CLK clk]
    lassign [box_centre [$gate getBBox]] x y
    set count 0
    while {[arrival $name/CLK clk] - $start < $target - $mean - $gate_margin / 2 && $count < 4} {
      insert_buffer -buffer_cell $::env(LYSSA_GATE_PAD_BUFFER) -load_pins [get_pins $name/CLK] \
        -location [list $x [expr {$y + 3.0 * $count}]] -buffer_name gate_pad_$gate_pads -net_name gate_pad_${gate_pads}_y
      estimate_parasitics -placement
      incr count
      incr gate_pads
    }
  }
  puts [format "cts_repair: %s gates' flops at %.3f ns mean, %d gates" $tap $target [dict size $gate_means]]
}
puts "cts_repair: $gate_pads buffers ahead of clock gates"

# Taps first. Each tap can take whole balance buffers only, so the counts
# are chosen together to give the least spread of the taps' mean arrivals,
# with the fewest buffers among equal spreads. Bringing each tap within half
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

# The buffers stand by the stage that feeds the tap, not by the tap: the
# gated tap lies amid the window's crowded logic, where a buffer beside it
# drew 97 um of its trunk net down onto met1.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
}

foreach tap [dict keys $means] n $steps {
  if {$n == 0} continue
  set driver [driver_of [$block findNet $tap]]
  set feed [driver_of [[$driver findITerm A] getNet]]
  lassign [box_centre [$feed getBBox]] x y
  pad [$driver getName] A clk [expr {$n * $step}] $x [expr {$y + 6.0}]
}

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
# with buffers ahead of its tap by the stage that feeds it.
set register_net [[$block findBTerm axil_clk] getNet]
set register_mean [mean_arrival [flop_pins $register_net] axil_clk]
puts [format "cts_repair: axil_clk mean arrival %.3f ns, clk %.3f ns" $register_mean $clk_mean]
if {$clk_mean - $register_mean > $step / 2} {
  set driver [driver_of [$block findNet $lyssa_register_tap]]
  set feed [driver_of [[$driver findITerm A] getNet]]
  lassign [box_centre [$feed getBBox]] x y
  pad [$driver getName] A axil_clk [expr {$clk_mean - $register_mean}] $x [expr {$y + 6.0}]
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
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
