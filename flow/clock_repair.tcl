# ---------------------------------------------------------------------------
# clock_repair.tcl: clock slew under the SDC's clock limit after routing
# ---------------------------------------------------------------------------

# The SDC holds every pin of the clock network to 0.5 ns of slew. The tree
# hooks work on placement estimates, and the routed wires took some drivers
# past the limit: on release 1.2's layout, at the slow corner with the
# kit's max rules, the clkbuf_8 end buffers ahead of taps 0 and 5 each
# drove about 850 um of trunk wire (0.52 and 0.57 ns at the tap), and two
# first-level tree inverters of tap 0, each loaded by an SRAM clock copy
# hung on its net beside the SRAM 330 and 830 um away, gave their leaves
# 0.50 and 0.53 ns.
#
# After detailed routing, with the wires extracted by the kit's max rules
# for the slow corner, each pass takes the drivers of every clock net with
# a pin over LYSSA_CLOCK_SLEW, deepest first:
# - A load more than LYSSA_CLOCK_SPLIT um from a tree driver that has other
#   loads moves onto a copy of the driver beside it, on the same input;
#   the copies are routed and the wires extracted again. Trunk and tap
#   cells keep their loads.
# - Each driver, and each copy, then takes the master of its own function,
#   at least as strong, alone or behind one delay cell of
#   LYSSA_CLOCK_DELAY_CELLS, that keeps its net under the target and
#   brings the mean arrival of its flops and SRAM pins nearest its value
#   before the pass. The delay cell goes in only where no master alone
#   comes within LYSSA_BALANCE_TOLERANCE and it brings the mean nearer.
# - Changed and added cells take free sites and decap cells' sites nearest
#   where they stood or belong, and the decaps there are taken out.
# The nets of every changed cell are routed again. Passes go on while a pin
# is over the target, at most three; a driver that no master brings under
# the target keeps the master with the least slew and is not taken again.
# The repair fails if a pin is over the SDC's limit at the end. The layout tool's extraction reads the end
# buffers' wide trunk wires higher than the sign-off extraction does
# (0.636 against 0.568 ns at tap 5 before the repair) and some tree nets
# lower, so the target keeps a margin under the limit; make clock-slew
# checks the routed layout with the open tools. The trunk repair then runs.

# Hooks run inside a procedure: what the procedures below share is global.
global block db units clock_target clock_limit tolerance clock_work max_rules families touched removed_decaps report pass stuck

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set clock_target $::env(LYSSA_CLOCK_SLEW)
set clock_limit  0.5
set tolerance    $::env(LYSSA_BALANCE_TOLERANCE)
set clock_work   $::env(RESULTS_DIR)/clock_repair
set max_rules    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
file mkdir $clock_work

# ===========================================================================
# Timing
# ===========================================================================

define_process_corner -ext_model_index 0 X

# Wires extracted with the kit's max rules, for the slow corner
proc extract_slow {name} {
  global max_rules clock_work
  extract_parasitics -ext_model_file $max_rules
  write_spef $clock_work/$name.spef
  read_spef -corner slow $clock_work/$name.spef
}

proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Pins of the clock network over a slew, as {slew name} pairs
proc clock_pins_over {limit} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set slew [pin_slew $pin]
    if {$slew > $limit} { lappend over [list $slew [get_full_name $pin]] }
  }
  lsort -real -decreasing -index 0 $over
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_repeater {master} {
  regexp {__\w*(buf|inv)\w*_\d+$} $master
}

# Worst slew over the pins of a net
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set worst [expr {max($worst, [pin_slew [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]])}]
  }
  return $worst
}

# Clock pins of the flops and SRAMs behind an instance, through repeaters
# and clock gates
proc sinks_behind {inst} {
  set pins {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {__s?e?df} $master] || [[$cell getMaster] isBlock]} {
        lappend pins [$cell getName]/[[$iterm getMTerm] getName]
      } elseif {[is_repeater $master] || [string match *dlclkp* $master]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $pins
}

# Late arrival at the slow corner of what the clock's rising edge makes at
# a pin
proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $pin]]
  if {![regexp {\((\S+) \^\) r \S+:(\S+) f \S+:(\S+)} $text -> clock rise fall]} {
    error "clock_repair: no clock edge at $pin"
  }
  expr {[string is double -strict $rise] ? $rise : $fall}
}

# over at most 200 pins spread through the list
proc mean_arrival {pins} {
  set step [expr {max(1, [llength $pins] / 200)}]
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    set sum [expr {$sum + [rise_arrival [lindex $pins $i]]}]
    incr count
  }
  expr {$sum / $count}
}

# ===========================================================================
# Sites
# ===========================================================================

# A site in the rows near (x, y), in database units, where the master fits
# over free sites and decap cells alone, nearest that point. The decaps
# there are taken out and the cell is placed.
proc place_near {inst x y} {
  global block units
  set width [[$inst getMaster] getWidth]
  set reach_x [expr {40 * $units}]
  set reach_y [expr {20 * $units}]
  # cells near the point, once
  set nearby {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set box [$other getBBox]
    if {[$box xMax] <= $x - $reach_x - $width || [$box xMin] >= $x + $reach_x + $width} continue
    if {[$box yMax] <= $y - $reach_y - 3000 || [$box yMin] >= $y + $reach_y + 6000} continue
    lappend nearby [list $other [$box xMin] [$box xMax] [$box yMin] [$box yMax] \
      [string match *__decap_* [[$other getMaster] getName]]]
  }
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $y) > $reach_y} continue
    set top [$box yMax]
    set site_width [[$row getSite] getWidth]
    set x0 [$box xMin]
    set x1 [$box xMax]
    for {set offset 0} {$offset <= $reach_x} {incr offset $site_width} {
      foreach sign {1 -1} {
        set left [expr {$x0 + (($x - $x0 + $sign * $offset) / $site_width) * $site_width}]
        if {$left < $x0 || $left + $width > $x1} continue
        set cost [expr {abs($left - $x) + abs($row_y - $y)}]
        if {$best ne "" && $cost >= [lindex $best 0]} continue
        set right [expr {$left + $width}]
        set decaps {}
        foreach item $nearby {
          lassign $item other ox0 ox1 oy0 oy1 decap
          if {$ox1 <= $left || $ox0 >= $right || $oy1 <= $row_y || $oy0 >= $top} continue
          if {!$decap} {
            set decaps blocked
            break
          }
          lappend decaps $other
        }
        if {$decaps eq "blocked"} continue
        set best [list $cost $left $row_y [$row getOrient] $decaps]
      }
    }
  }
  if {$best eq ""} {
    error "clock_repair: no room for [$inst getName] near [expr {$x / $units}] [expr {$y / $units}]"
  }
  lassign $best cost left row_y orient decaps
  foreach decap $decaps {
    odb::dbInst_destroy $decap
  }
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  return [llength $decaps]
}

# ===========================================================================
# Masters
# ===========================================================================

# Masters of the same function (buffer or inverter) and at least the same
# drive, other than the master itself
set families {
  buffer   {buf {1 2 4 6 8 12 16} clkbuf {1 2 4 8 16}}
  inverter {inv {1 2 4 6 8 12 16} clkinv {1 2 4 8 16} bufinv {8 16}}
}

proc stronger_masters {master} {
  global families db
  if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|bufinv)_(\d+)$} $master -> family drive]} { return {} }
  set function [expr {$family in {buf clkbuf} ? "buffer" : "inverter"}]
  set found {}
  dict for {name sizes} [dict get $families $function] {
    foreach size $sizes {
      set candidate sky130_fd_sc_hd__${name}_$size
      if {$size >= $drive && $candidate ne $master && [$db findMaster $candidate] ne "NULL"} {
        lappend found $candidate
      }
    }
  }
  return $found
}

# ===========================================================================
# Repair
# ===========================================================================

set touched {}
proc touch_cell {inst} {
  global touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}

# A delay cell ahead of a pin, beside its cell; the input net and its
# cells are freed while it goes in and held again as they were. New nets
# take the input net's rule.
proc add_delay_cell {target_pin cell_name x y} {
  global block units
  lassign [split $target_pin /] load_name load_pin
  set in_net [[[$block findInst $load_name] findITerm $load_pin] getNet]
  set net_held [$in_net isDoNotTouch]
  set cells_held {}
  foreach iterm [$in_net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} { lappend cells_held [$iterm getInst] }
  }
  $in_net setDoNotTouch 0
  foreach held_cell $cells_held { $held_cell setDoNotTouch 0 }
  insert_buffer -buffer_cell [lindex $::env(LYSSA_CLOCK_DELAY_CELLS) 0] -load_pins [get_pins $target_pin] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name $cell_name -net_name ${cell_name}_y
  set cell [driver_of [[[$block findInst $load_name] findITerm $load_pin] getNet]]
  if {$cell eq "" || ![string match ${cell_name}* [$cell getName]]} {
    error "clock_repair: no delay cell ahead of $target_pin"
  }
  $in_net setDoNotTouch $net_held
  foreach held_cell $cells_held { $held_cell setDoNotTouch 1 }
  set out_net [[$cell findITerm X] getNet]
  set rule [$in_net getNonDefaultRule]
  if {$rule ne "NULL"} {
    assign_ndr -ndr [$rule getName] -net [$out_net getName]
  }
  $out_net setDoNotTouch $net_held
  return $cell
}

# The delay cell taken out again, its load back on its input net
proc take_out {cell} {
  global block
  set input [[$cell findITerm A] getNet]
  set output [[$cell findITerm X] getNet]
  set net_held [$input isDoNotTouch]
  set cells_held {}
  foreach iterm [concat [$input getITerms] [$output getITerms]] {
    if {[[$iterm getInst] isDoNotTouch]} { lappend cells_held [$iterm getInst] }
  }
  foreach held_cell $cells_held { $held_cell setDoNotTouch 0 }
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $cell} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach iterm [$cell getITerms] { $iterm disconnect }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $input setDoNotTouch $net_held
  foreach held_cell $cells_held {
    if {$held_cell ne $cell} { $held_cell setDoNotTouch 1 }
  }
}

# Stages between a cell and the clock port
proc depth_of {inst} {
  set depth 0
  while {$depth < 100} {
    set master [[$inst getMaster] getName]
    if {[is_repeater $master]} {
      set input [$inst findITerm A]
    } elseif {[string match *dlclkp* $master]} {
      set input [$inst findITerm CLK]
    } else {
      return $depth
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $depth }
    set inst [driver_of [$input getNet]]
    if {$inst eq ""} { return $depth }
    incr depth
  }
  error "clock_repair: no clock port within 100 stages"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { return $iterm }
  }
  error "clock_repair: [$inst getName] has no input"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "clock_repair: [$inst getName] has no output"
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# The load of a net farthest from its driver, where the net has other loads
# and that load lies more than LYSSA_CLOCK_SPLIT um away: an SRAM clock copy
# hung on a first-level tree net beside its SRAM. Trunk cells, which are
# under dont_touch, have none.
proc far_load {driver net} {
  global units
  # a trunk or tap cell keeps its loads, so that the trunk ends at its taps
  if {[$driver isDoNotTouch]} { return "" }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] < 2} { return "" }
  set far ""
  set most 0
  foreach iterm $loads {
    set d [distance $driver [$iterm getInst]]
    if {$d > $most} {
      set most $d
      set far $iterm
    }
  }
  if {$most <= $::env(LYSSA_CLOCK_SPLIT) * $units} { return "" }
  return $far
}

# Clock pins of flops and SRAMs at or behind a load pin
proc sinks_at {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {__s?e?df} $master] || [[$inst getMaster] isBlock]} {
    return [list [$inst getName]/[[$iterm getMTerm] getName]]
  }
  return [sinks_behind $inst]
}

# A copy of a driver beside it, on the same input, that takes over one load
proc split_load {driver iterm} {
  global block db
  global pass
  set name [$driver getName]_split[expr {$pass > 1 ? $pass : ""}]
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  lassign [$driver getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  set in_net [[input_of $driver] getNet]
  set held [$in_net isDoNotTouch]
  $in_net setDoNotTouch 0
  [$copy findITerm [[[input_of $driver] getMTerm] getName]] connect $in_net
  $in_net setDoNotTouch $held
  [$copy findITerm [[[output_of $driver] getMTerm] getName]] connect $net
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch_net $old
  return $copy
}

proc touch_net {net} {
  global touched
  dict set touched [$net getName] 1
}

# A driver takes the master of its own function, alone or with one delay
# cell ahead of its input, that keeps its net under the target and brings
# the mean arrival of its flops nearest its value before the repair; a
# delay cell goes in only where no master alone comes within the tolerance
# and the cell brings the mean nearer. Returns a line for the report.
proc fix_driver {driver sinks before_mean} {
  global db clock_target tolerance removed_decaps report
  set name [$driver getName]
  set net [[output_of $driver] getNet]
  set old_master [[$driver getMaster] getName]
  set before_slew [net_slew $net]
  set held [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set masters [concat [list $old_master] [stronger_masters $old_master]]

  set best ""
  set least ""
  foreach master $masters {
    $driver swapMaster [$db findMaster $master]
    set slew [net_slew $net]
    if {$least eq "" || $slew < [lindex $least 0]} { set least [list $slew $master] }
    if {$slew > $clock_target} continue
    set miss [expr {abs([mean_arrival $sinks] - $before_mean)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $master ""] }
  }
  # where no master brings the net under the target, the one with the least
  # slew stays, and the driver is not taken again
  set note ""
  if {$best eq ""} {
    global stuck
    dict set stuck $name 1
    $driver swapMaster [$db findMaster [lindex $least 1]]
    set best [list [expr {abs([mean_arrival $sinks] - $before_mean)}] [lindex $least 1] ""]
    set masters [list [lindex $least 1]]
    set note " (no master under the target)"
  }

  lassign [$driver getLocation] dx dy
  set input [input_of $driver]
  set cell ""
  if {[lindex $best 0] > $tolerance} {
    set cell [add_delay_cell $name/[[$input getMTerm] getName] ${name}_delay $dx $dy]
    foreach master $masters {
      $driver swapMaster [$db findMaster $master]
      if {$note eq "" && [net_slew $net] > $clock_target} continue
      foreach delay $::env(LYSSA_CLOCK_DELAY_CELLS) {
        $cell swapMaster [$db findMaster $delay]
        set miss [expr {abs([mean_arrival $sinks] - $before_mean)}]
        if {$miss < [lindex $best 0]} { set best [list $miss $master $delay] }
      }
    }
  }
  lassign $best miss master delay
  $driver swapMaster [$db findMaster $master]
  if {$cell ne "" && $delay eq ""} {
    take_out $cell
    set cell ""
  }
  if {$cell ne ""} { $cell swapMaster [$db findMaster $delay] }
  set after_slew [net_slew $net]
  set after_mean [mean_arrival $sinks]
  # a driver left as it was stays where it is, with its wires
  if {$master ne $old_master || $cell ne ""} {
    incr removed_decaps [place_near $driver $dx $dy]
    touch_cell $driver
  }
  if {$cell ne ""} {
    incr removed_decaps [place_near $cell $dx $dy]
    touch_cell $cell
    $cell setDoNotTouch $held
  }
  if {$held} { $driver setDoNotTouch 1 }
  format "%s %s to %s%s: worst pin %.4f to %.4f ns%s; mean of %d flops %.3f to %.3f ns" \
    $name [regsub {^sky130_fd_sc_hd__} $old_master {}] [regsub {^sky130_fd_sc_hd__} $master {}] \
    [expr {$cell eq "" ? "" : " behind a [regsub {^sky130_fd_sc_hd__} $delay {}]"}] \
    $before_slew $after_slew $note [llength $sinks] $before_mean $after_mean
}

# The nets that the repair touched, routed again
proc route_touched {step} {
  global block touched report
  check_placement -verbose
  global_route -start_incremental
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set drc $::env(REPORTS_DIR)/5_route_drc_clock_$step.rpt
  detailed_route -output_drc $drc -verbose 1
  puts "clock_repair: $step: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
  puts $report "$step: nets routed again: [lsort [dict keys $touched]]"
  if {[file exists $drc] && [file size $drc] > 0} {
    close $report
    error "clock_repair: routing violations, see $drc"
  }
  set touched {}
}

# ===========================================================================
# Passes
# ===========================================================================

# A pass repairs the drivers of every net with a pin over the target; the
# next one reads the wires again, since a stronger or added cell loads the
# net ahead of it. At most three passes.
set report [open $clock_work/repair.rpt w]
set removed_decaps 0
set stuck {}
set pass 1
while {1} {
  extract_slow pass_$pass
  set over [clock_pins_over $clock_target]
  puts $report "clock pins over $clock_target ns at the slow corner before pass $pass: [llength $over]"
  foreach item $over { puts $report [format "  %-60s %.4f ns" [lindex $item 1] [lindex $item 0]] }
  if {[llength $over] == 0 || $pass > 3} break
  # drivers of the nets with a pin over the target, by name
  set drivers {}
  foreach item $over {
    lassign [split [lindex $item 1] /] inst_name pin_name
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    set driver [driver_of $net]
    if {$driver eq ""} { error "clock_repair: no driver of [$net getName]" }
    if {[dict exists $stuck [$driver getName]]} continue
    dict set drivers [$driver getName] $net
  }
  puts "clock_repair: pass $pass: [llength $over] clock pins over $clock_target ns, [dict size $drivers] drivers"
  puts $report "pass $pass: [dict size $drivers] drivers"
  if {[dict size $drivers] == 0} break

  # Before any change: each driver's flops, and those behind a far load,
  # with their mean arrivals. The deepest drivers go first, so that a driver
  # nearer the root measures its flops with the changes behind it in place.
  set order [lmap item [lsort -integer -decreasing -index 0 [lsort -index 1 [lmap name [dict keys $drivers] {
    list [depth_of [$block findInst $name]] $name
  }]]] { lindex $item 1 }]
  set plan {}
  foreach name $order {
    set driver [$block findInst $name]
    set sinks [sinks_behind $driver]
    set far [far_load $driver [dict get $drivers $name]]
    if {$far ne ""} {
      set far_sinks [sinks_at $far]
      set rest [lmap pin $sinks { expr {$pin in $far_sinks ? [continue] : $pin} }]
      dict set plan $name [list $rest [mean_arrival $rest] $far $far_sinks [mean_arrival $far_sinks]]
    } else {
      dict set plan $name [list $sinks [mean_arrival $sinks] "" {} 0]
    }
  }

  # Far loads first, on copies of their drivers, routed and extracted before
  # the masters are chosen, since a net without wires would time the copy
  # early and its driver late
  set copies {}
  foreach name $order {
    lassign [dict get $plan $name] sinks mean far far_sinks far_mean
    if {$far eq ""} continue
    set driver [$block findInst $name]
    set load [[$far getInst] getName]/[[$far getMTerm] getName]
    set copy [split_load $driver $far]
    incr removed_decaps [place_near $copy {*}[$driver getLocation]]
    touch_cell $copy
    dict set copies $name [$copy getName]
    set line [format "%s: %s, %.0f um away, moved to a copy beside it, %s" $name $load \
      [expr {[distance $driver [$far getInst]] / double($units)}] [$copy getName]]
    puts "clock_repair: $line"
    puts $report $line
  }
  if {[dict size $copies] > 0} {
    route_touched split_$pass
    extract_slow split_$pass
  }

  foreach name $order {
    lassign [dict get $plan $name] sinks mean far far_sinks far_mean
    if {[dict exists $copies $name]} {
      set line [fix_driver [$block findInst [dict get $copies $name]] $far_sinks $far_mean]
      puts "clock_repair: $line"
      puts $report $line
    }
    set line [fix_driver [$block findInst $name] $sinks $mean]
    puts "clock_repair: $line"
    puts $report $line
  }

  route_touched size_$pass
  incr pass
}
puts "clock_repair: $removed_decaps decap cells taken out"
puts $report "decap cells taken out: $removed_decaps"

# ===========================================================================
# The check
# ===========================================================================

set left [clock_pins_over $clock_limit]
close $report
if {[llength $left] > 0} {
  error "clock_repair: [llength $left] clock pins over $clock_limit ns, see $clock_work/repair.rpt"
}
puts "clock_repair: [llength $over] clock pins over $clock_target ns after [expr {$pass - 1}] passes, none over $clock_limit ns"
foreach item $over { puts [format "clock_repair: over the target: %s %.4f ns" [lindex $item 1] [lindex $item 0]] }

source $::env(LYSSA_ROOT)/flow/trunk_repair.tcl
