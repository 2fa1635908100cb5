# ---------------------------------------------------------------------------
# clock_report.tcl: insertion delay and skew at the slow corner
# ---------------------------------------------------------------------------
#
# openroad -exit scripts/clock_report.tcl, with LYSSA_DEF (a layout with a
# clock tree), LYSSA_SDC, LYSSA_SPEF (the slow corner's parasitics written
# beside it as NAME_max.spef) and LYSSA_VIEWS in the environment. Wires are
# extracted from a routed layout and estimated from a placed one
# (LYSSA_PARASITICS=placement). Exits 1 beyond the limits, or when a clock
# reaches no sink.

source [file join [file dirname [info script]] load_layout.tcl]

set insertion_limit 3.5
set skew_limit      0.7
set corner          slow
set clocks          {clk axil_clk}

load_layout $::env(LYSSA_DEF)
set ::clock_tree_built 1
read_sdc $::env(LYSSA_SDC)
set_propagated_clock [all_clocks]

# The tree's targets are plain slow-corner delays. The OCV and aging derates
# belong to the timing checks, which apply them on top.
unset_timing_derate

if {[info exists ::env(LYSSA_PARASITICS)] && $::env(LYSSA_PARASITICS) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
} else {
  source [file join [file dirname [info script]] extract_layout.tcl]
  extract_layout $::env(LYSSA_SPEF) {slow}
}

# ===========================================================================
# Sinks
# ===========================================================================

# Sinks are the clock pins of flops and SRAMs; clock gates pass the clock
# on to flops and are not sinks themselves.
proc sink_kind {pin} {
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {[string match *sky130_sram_* $cell]} { return sram }
  if {[string match *dlclkp* $cell]} { return "" }
  return flop
}

# The late arrival of the rising edge, from the clock pin, at the corner.
proc rise_arrival {pin clock} {
  global corner
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> late]} {
    return $late
  }
  return ""
}

set failures {}
set all_times {}
puts [format "%-9s %-5s %6s %8s %8s %8s" clock kind sinks "min ns" "mean ns" "max ns"]
foreach clock $clocks {
  set times {flop {} sram {}}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set kind [sink_kind $pin]
    if {$kind eq ""} continue
    set time [rise_arrival $pin $clock]
    if {$time eq ""} {
      lappend failures "$clock reaches [get_full_name $pin] with no rising edge at $corner"
      continue
    }
    dict lappend times $kind [list $time [get_full_name $pin]]
    lappend all_times [list $time [get_full_name $pin] $clock]
  }
  dict for {kind list} $times {
    if {[llength $list] == 0} continue
    set sorted [lsort -real -index 0 $list]
    set sum 0.0
    foreach item $sorted { set sum [expr {$sum + [lindex $item 0]}] }
    puts [format "%-9s %-5s %6d %8.3f %8.3f %8.3f" $clock $kind [llength $sorted] \
      [lindex $sorted 0 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end 0]]
  }
  if {[llength [dict get $times flop]] == 0} {
    lappend failures "$clock reaches no flop"
  }
}

# ===========================================================================
# Limits
# ===========================================================================

if {[llength $all_times] > 0} {
  set sorted [lsort -real -index 0 $all_times]
  lassign [lindex $sorted 0] early_time early_pin early_clock
  lassign [lindex $sorted end] late_time late_pin late_clock
  set skew [expr {$late_time - $early_time}]
  puts [format "earliest  %7.3f ns  %s (%s)" $early_time $early_pin $early_clock]
  puts [format "latest    %7.3f ns  %s (%s)" $late_time $late_pin $late_clock]
  puts [format "insertion %7.3f ns, limit %.1f ns" $late_time $insertion_limit]
  puts [format "skew      %7.3f ns, limit %.1f ns" $skew $skew_limit]
  if {$late_time > $insertion_limit} {
    lappend failures [format "insertion delay %.3f ns is over %.1f ns" $late_time $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.3f ns is over %.1f ns" $skew $skew_limit]
  }
}

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
  puts "clock_report: FAIL"
  exit 1
}
puts "clock_report: pass"
