# ---------------------------------------------------------------------------
# trunk_repair.tcl: trunk segments off the rule routed again
# ---------------------------------------------------------------------------

# The router sometimes leaves a trunk net off its rule where it meets the
# grid's via columns in crowded logic: a jog through met2 with a piece of
# met3 at the default width, or a pin reached by 17 um of met1. Routing the
# trunk net again alone gave the same or worse. Each such net is routed
# again together with every net that has wire within 20 um of the faulty
# segment, which clears the way, and the trunk is checked again, for at
# most five rounds. With 10 um, three rounds moved the fault from place to
# place in the window's clock gates.
set block  [ord::get_db_block]
set root   $::env(LYSSA_ROOT)
set work   $::env(RESULTS_DIR)/trunk_repair
file mkdir $work

for {set round 1} {1} {incr round} {
  write_def $work/routed.def
  catch {exec python3 $root/scripts/check_trunk.py $work/routed.def --off $work/off.txt > $work/check_$round.log}
  set channel [open $work/off.txt]
  set off [string trim [read $channel]]
  close $channel
  if {$off eq "" || $round > 5} break
  puts "trunk_repair: round $round, segments off the rule:\n$off"

  # the reach grows by 20 um a round, as a fault that stays needs more room
  set names [exec python3 $root/scripts/nets_near.py $work/routed.def $work/off.txt [expr {20.0 * $round}]]
  global_route -start_incremental
  # DEF escapes the brackets of bus bits, the database does not
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} {
      error "trunk_repair: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/5_route_drc_trunk_$round.rpt
  detailed_route -output_drc $report -verbose 1
  puts "trunk_repair: round $round routed [llength $names] nets again"
  if {[file exists $report] && [file size $report] > 0} {
    error "trunk_repair: routing violations after round $round, see $report"
  }
}

# The check that decides is check_trunk on the final layout; this only says
# whether the repair ran out of rounds.
if {$off ne ""} {
  puts "trunk_repair: segments still off the rule after five rounds"
} else {
  puts "trunk_repair: trunk on its rule"
}
