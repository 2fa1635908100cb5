# ---------------------------------------------------------------------------
# eco_paths.tcl: slack of the ECO's new paths at both corners
# ---------------------------------------------------------------------------
#
# openroad -exit scripts/eco_paths.tcl, with LYSSA_DEF (the ECO layout),
# LYSSA_SDC (one grade's mission-mode SDC), LYSSA_SPEF (the parasitics that
# the derated timing wrote, NAME_max.spef and NAME_min.spef), LYSSA_USED (the
# ECO's spares by role) and LYSSA_VIEWS in the environment. Derates as in the
# derated timing. Exits 1 on a negative slack or a path that is not timed.

source [file join [file dirname [info script]] load_layout.tcl]
source [file join [file dirname [info script]] extract_layout.tcl]

load_layout $::env(LYSSA_DEF)
foreach corner {slow fast} {
  read_spef -corner $corner [corner_spef $::env(LYSSA_SPEF) $corner]
}
set ::clock_tree_built 1
read_sdc $::env(LYSSA_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

set roles {}
set channel [open $::env(LYSSA_USED)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} { dict set roles {*}$line }
}
close $channel
set flag   [dict get $roles flag]
set select [dict get $roles select]

# Worst slack into a pin, or a failure when no path reaches it
proc pin_slack {pin delay scene} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}

set rdata_31 {u_regs.u_axil.s_axil_rdata[31]$_DFFE_PP_}
set ends [list \
  "flag D"              $flag/D \
  "flag reset"          $flag/RESET_B \
  "mux to rdata\[31\]"  $rdata_31/D]

set failures {}
set hold_clock_derate [expr {1.05 * 1.03}]
puts [format "%-18s %-40s %10s %10s" end pin "setup ss" "hold ff"]
foreach {name pin} $ends {
  set setup [pin_slack $pin max slow]
  set_timing_derate -late -clock -cell_delay $hold_clock_derate
  set hold [pin_slack $pin min fast]
  set_timing_derate -late -clock -cell_delay 1.113
  foreach {check value} [list setup $setup hold $hold] {
    if {$value eq ""} {
      lappend failures "$name: no $check path"
    } elseif {$value < 0} {
      lappend failures [format "%s: %s slack %.3f ns" $name $check $value]
    }
  }
  puts [format "%-18s %-40s %10s %10s" $name $pin \
    [expr {$setup eq "" ? "-" : [format %.3f $setup]}] [expr {$hold eq "" ? "-" : [format %.3f $hold]}]]
}

report_checks -through [get_pins $select/X] -path_delay max -scenes slow -format full_clock_expanded

# the flag's clock without derates, as the clock report reads the tree
unset_timing_derate
with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $flag/CLK]]
if {![regexp {\(axil_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
  lappend failures "no rising axil_clk edge at $flag/CLK"
} else {
  puts [format "flag clock arrival %.3f ns at the slow corner" $arrival]
}
report_net -digits 4 [get_full_name [get_nets -of_objects [get_pins $flag/CLK]]]

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
  puts "eco_paths: FAIL"
  exit 1
}
puts "eco_paths: pass"
