# ---------------------------------------------------------------------------
# antennas.tcl: full reroute of the repaired design, antenna repair, and the
# overflow check ahead of detailed routing
# ---------------------------------------------------------------------------

# The repairs after the first global route resize about 1,400 cells and add
# about 80 buffers, and their incremental reroutes move only the nets that
# they touch. In the window's dense logic that left one gcell edge a track
# over its reserve, with the neighbours' routes kept as they were. The whole
# repaired design is therefore routed again from the start. Without
# -allow_congestion the route fails on any overflow that it cannot clear.
# The compact derivative sizes the register half's drivers to the ECO drive
# rule once more here: the hold repair's delay cells on the register inputs
# broke the rule at up to 1.16 ns (run 019, layout H).
if {[info exists ::env(LYSSA_DRIVE_RULE)]} {
  set block [ord::get_db_block]
  set drive_stage routed
  source $::env(LYSSA_ROOT)/flow/drive_rule.tcl
  detailed_placement
}

global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt

# 30% below each ratio, since detailed routes come out longer than guides
repair_antennas $::env(LYSSA_DIODE) -iterations 5 -ratio_margin 30
check_placement -verbose

# The diodes and the gates that stand in for them load nets after the
# flow's repair, so slew is repaired again on the routes. The nets into the
# SRAM pins then take a second repair with 20% of each limit in hand:
# twelve SRAM data inputs on 600 um nets came out at up to 1.11 ns once
# extracted, against the 1.0 ns limit. With that margin on every net the
# repair added about 800 buffers that no limit called for. The cells from
# the syntax inputs to their first flops keep the sizes that hold repair
# gave them: resized here, one syn_data path then missed hold at the fast
# corner by 0.047 ns.
set held {}
set nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match syn_data* [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__s?e?df} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}
estimate_parasitics -global_routing

set macro_nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict set macro_nets [[$iterm getNet] getName] 1 }
  }
}
set frozen {}
foreach net [[ord::get_db_block] getNets] {
  if {[dict exists $macro_nets [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend frozen $net
}
repair_design -slew_margin 20 -match_cell_footprint
foreach net $frozen { $net setDoNotTouch 0 }
repair_design -match_cell_footprint
foreach inst $held { $inst setDoNotTouch 0 }
puts "lyssa: [dict size $macro_nets] nets into the SRAM pins repaired with 20% slew in hand"
puts "lyssa: [llength $held] cells behind the syntax inputs held through the slew repair"

# The diodes' nets are rerouted incrementally. Where that leaves an
# overflow, the whole design is routed again, and the stage fails on any
# overflow that remains. The overflow is the router's own total. Its
# congestion report also lists gcell edges that only reach into the
# routing reserve while tracks are still free: once the bank clock gates
# came in, a few such edges beside the window stayed after every reroute,
# and detailed routing closed without a violation.
proc routed_overflow {args} {
  with_output_to_variable text {global_route {*}$args}
  puts $text
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s*\d+ /\s*(\d+)\s*$} $text -> overflow]} {
    return -1
  }
  return $overflow
}

global_route -start_incremental
detailed_placement
set overflow [routed_overflow -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_diodes.rpt]
if {$overflow != 0} {
  puts "lyssa: overflow $overflow after the diodes' incremental routes (-1: not reported), routing the whole design again"
  set overflow [routed_overflow -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt]
}
# A few gcells beside the window and at the macros' corners stand within a
# track of their capacity, so that the small moves of each repair leave one
# or two edges a track over in about half of the layouts. Where that
# happens, the cells are cleared out of each overflowed gcell and its
# neighbours by a placement blockage around them, legalized beside them,
# and the whole design is routed again, for at most three rounds. The
# blockage reaches 7 um further each round: with 7 um in every round one
# layout kept the same gcell a track over through all three, since the
# cleared box was already empty after the first.
proc overflow_boxes {report} {
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $file
  return $boxes
}
set round 0
while {$overflow != 0 && $round < 3} {
  incr round
  set report $::env(REPORTS_DIR)/congestion_final.rpt
  if {$round > 1} { set report $::env(REPORTS_DIR)/congestion_cleared_[expr {$round - 1}].rpt }
  set boxes [overflow_boxes $report]
  if {[llength $boxes] == 0} break
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set blockages {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set margin [expr {7.0 * $round}]
    lappend blockages [odb::dbBlockage_create $block \
      [expr {round(($x0 - $margin) * $units)}] [expr {round(($y0 - $margin) * $units)}] \
      [expr {round(($x1 + $margin) * $units)}] [expr {round(($y1 + $margin) * $units)}]]
  }
  detailed_placement
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  check_placement -verbose
  puts "lyssa: round $round, cells cleared from [llength $boxes] overflowed gcells and their neighbours"
  set overflow [routed_overflow -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_cleared_$round.rpt]
}
if {$overflow != 0} {
  error "global route overflow $overflow after antenna repair (-1: not reported)"
}
puts "lyssa: global route overflow after repairs: none"

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# The flow wrote its guides before this hook; they are written again here
write_guides $::env(RESULTS_DIR)/route.guide
