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
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt

# 30% below each ratio, since detailed routes come out longer than guides
repair_antennas $::env(LYSSA_DIODE) -iterations 5 -ratio_margin 30
check_placement -verbose

# The diodes and the gates that stand in for them load nets after the
# flow's repair. Slew is repaired again on the routes, with 20% of each
# limit in hand: twelve SRAM data inputs on 600 um nets came out at up to
# 1.11 ns once extracted, against the 1.0 ns limit. The cells from the
# syntax inputs to their first flops keep the sizes that hold repair gave
# them: resized here, one syn_data path then missed hold at the fast corner
# by 0.047 ns.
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
repair_design -slew_margin 20 -match_cell_footprint
foreach inst $held { $inst setDoNotTouch 0 }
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
if {$overflow != 0} {
  error "global route overflow $overflow after antenna repair (-1: not reported)"
}
puts "lyssa: global route overflow after repairs: none"

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# The flow wrote its guides before this hook; they are written again here
write_guides $::env(RESULTS_DIR)/route.guide
