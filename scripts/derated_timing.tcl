# ---------------------------------------------------------------------------
# derated_timing.tcl: setup and hold of the routed block with derates
# ---------------------------------------------------------------------------
#
# openroad -exit scripts/derated_timing.tcl, with LYSSA_DEF (the routed
# layout), LYSSA_MODE and LYSSA_SDC (one mode's constraints), LYSSA_SPEF
# (each corner's parasitics written beside it as NAME_max.spef and
# NAME_min.spef) and LYSSA_VIEWS in the environment. Wires are extracted
# afresh, with the kit's max rules for the slow corner and its min rules for
# the fast one.
#
# Setup is timed with the SDC's derates, whose late cell derate is the
# product of 5% OCV and 6% aging (1.113). Hold is timed with the early
# derates of the SDC and a late derate of 5% OCV and 3% aging (1.0815) on
# the cells of the clock network, which the aging of clock cells asks for.
# Exits 1 on a failing check, or when a corner times no path.

source [file join [file dirname [info script]] load_layout.tcl]

set mode $::env(LYSSA_MODE)
set hold_clock_derate [expr {1.05 * 1.03}]

# The SDC picks the register that its port budgets count from by the clock
# arrivals as it is read, so the wires are extracted first.
load_layout $::env(LYSSA_DEF)
source [file join [file dirname [info script]] extract_layout.tcl]
extract_layout $::env(LYSSA_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LYSSA_SDC)
set_propagated_clock [all_clocks]

# Worst slack and total negative slack over all path groups.
proc slacks {scene delay} {
  set worst ""
  set total 0.0
  set ends 0
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0.0] {
    set slack [get_property $path_end slack]
    set total [expr {$total + $slack}]
    incr ends
  }
  set end ""
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [get_property $path_end endpoint]]
    }
  }
  list $worst $total $ends $end
}

set failures {}
set rows {}
foreach corner {slow fast} {
  lappend rows [list $corner setup {*}[slacks $corner max]]
}

# hold, with the clock cells' late derate for aging
set_timing_derate -late -clock -cell_delay $hold_clock_derate
foreach corner {slow fast} {
  lappend rows [list $corner hold {*}[slacks $corner min]]
}

puts [format "%-6s %-6s %-6s %9s %9s %7s  %s" mode corner check "worst ns" "TNS ns" failing "worst end"]
foreach row $rows {
  lassign $row corner check worst total ends end
  if {$worst eq ""} {
    lappend failures "$mode $corner $check: no path timed"
    continue
  }
  puts [format "%-6s %-6s %-6s %9.3f %9.3f %7d  %s" $mode $corner $check $worst $total $ends $end]
  if {$worst < 0} {
    lappend failures [format "%s %s %s: worst slack %.3f ns, %d ends" $mode $corner $check $worst $ends]
  }
}

puts "=== worst setup path, slow corner"
report_checks -path_delay max -scenes slow -format end -group_path_count 5
puts "=== worst hold path, fast corner"
report_checks -path_delay min -scenes fast -format end -group_path_count 5

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
  puts "derated_timing: $mode FAIL"
  exit 1
}
puts "derated_timing: $mode pass"
