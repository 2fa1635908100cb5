# ---------------------------------------------------------------------------
# sram_margin.tcl: how far the SRAM macros may slow down
# ---------------------------------------------------------------------------
#
# openroad -exit scripts/sram_margin.tcl, with LYSSA_DEF (the routed layout),
# LYSSA_SDC, LYSSA_SPEF (each corner's parasitics written beside it as
# NAME_max.spef and NAME_min.spef) and LYSSA_VIEWS in the environment. The
# margins are figures to weigh, not a pass or fail. Exits 1 only when a class
# of SRAM paths is missing or a step cannot be read.

source [file join [file dirname [info script]] load_layout.tcl]

set locked_derate 1.166
set derate_ceiling 1000.0

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
}

# ===========================================================================
# Kit ratios
# ===========================================================================

# The typical to slow ratios of the kit's cells stand as a yardstick for the
# macros, which have a typical view only.
set cell_script [file join [file dirname [info script]] cell_ratios.tcl]
if {[catch {exec sta -no_init -no_splash -exit $cell_script 2>@1} text]} {
  puts $text
  puts "sram_margin: cell ratios could not be measured"
  exit 1
}

set bars {delay 0.0 setup 0.0}
puts "=== kit ratios, tt 25 C 1.80 V to ss 100 C 1.60 V"
puts [format "%-9s %-8s %-4s %-5s %6s %8s %8s %8s %6s" \
  cell arc edge kind "slew ns" "load pF" "tt ns" "ss ns" ratio]
foreach line [split $text \n] {
  if {[string trim $line] eq ""} continue
  set fields [regexp -inline -all {\S+} $line]
  lassign $fields tag cell arc edge kind slew load typical slow ratio
  if {$tag ne "ratio" || [llength $fields] != 10 || ![string is double -strict $ratio]
      || $kind ni {delay setup}} {
    puts "sram_margin: unread line from the cell ratios: $line"
    exit 1
  }
  puts [format "%-9s %-8s %-4s %-5s %6.3f %8.4f %8.4f %8.4f %6.3f" \
    $cell $arc $edge $kind $slew $load $typical $slow $ratio]
  dict set bars $kind [expr {max([dict get $bars $kind], $ratio)}]
}
dict for {kind bar} $bars {
  if {$bar == 0.0} {
    puts "sram_margin: no $kind ratio measured"
    exit 1
  }
}
puts [format "largest ratio: %.3f for a delay, %.3f for a setup time" \
  [dict get $bars delay] [dict get $bars setup]]

# ===========================================================================
# Layout
# ===========================================================================

# The SDC picks the register that its port budgets count from by the clock
# arrivals as it is read, so the wires are extracted first.
load_layout $::env(LYSSA_DEF)
source [file join [file dirname [info script]] extract_layout.tcl]
extract_layout $::env(LYSSA_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LYSSA_SDC)
set_propagated_clock [all_clocks]

proc short_name {macro} {
  regsub {^sky130_sram_\w+?_1rw1r_(\d+x\d+)_\d+$} $macro {\1}
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_sram_* $master]} {
    dict lappend macros $master [$inst getName]
  }
}
if {[dict size $macros] == 0} {
  puts "sram_margin: the layout holds no SRAM macro"
  exit 1
}

puts "=== SRAM macros"
set unit [$block getDbUnitsPerMicron]
foreach {macro instances} $macros {
  foreach name $instances {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts [format "%-36s %-7s %-5s %9.2f %9.2f" $name [short_name $macro] [$inst getOrient] \
      [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
  }
}

# ===========================================================================
# Classes
# ===========================================================================

# Read data is timed from the output pins to its register. The other
# classes end at the macro's setup check on the rising edge.
set pin_groups {
  read    {dout0 dout1}
  address {addr0 addr1}
  data    {din0}
  mask    {wmask0}
  enable  {csb0 csb1 web0}
}

# Derates that the SDC leaves on the macros, put back after each search. The
# SDC sets no check derate, so the setup and hold checks stand at 1.0.
set sdc_derates {
  {-late -cell_delay} 1.166
  {-late -cell_check} 1.0
  {-early -cell_delay} 0.900
  {-early -cell_check} 1.0
}

set classes {}
foreach {macro instances} $macros {
  set input_pins {}
  foreach {name ports} $pin_groups {
    set pins {}
    set tied 0
    foreach inst $instances {
      foreach port $ports {
        foreach pin [get_pins -quiet $inst/$port*] {
          # pins held by a tie cell or a case setting carry no path
          if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            incr tied
          } else {
            lappend pins $pin
          }
        }
      }
    }
    set class [dict create macro $macro name $name pins $pins tied $tied]
    if {$name eq "read"} {
      lappend classes [dict merge $class {check setup scene slow knob {-late -cell_delay} dir 1}]
      lappend classes [dict merge $class {check hold scene fast knob {-early -cell_delay} dir -1}]
    } else {
      lappend classes [dict merge $class {check setup scene slow knob {-late -cell_check} dir 1}]
      lappend input_pins {*}$pins
    }
  }
  lappend classes [dict create macro $macro name input pins $input_pins tied 0 \
                     check hold scene fast knob {-early -cell_check} dir -1]
}

proc class_ends {class {count 1}} {
  set pins [dict get $class pins]
  set delay [expr {[dict get $class check] eq "setup" ? "max" : "min"}]
  if {[dict get $class name] eq "read"} {
    set where [list -through $pins]
  } else {
    set where [list -to $pins]
  }
  find_timing_paths -path_delay $delay -scenes [dict get $class scene] {*}$where \
    -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint
}

# Slack, first and last pin, and the path end of the worst path of a class.
proc worst_path {class} {
  set worst ""
  foreach path_end [class_ends $class] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      error "slack '$slack' of a [dict get $class name] path"
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set points [get_property $path_end points]
      set worst [list $slack [get_full_name [get_property [lindex $points 0] pin]] \
                   [get_full_name [get_property [lindex $points end] pin]] $path_end]
    }
  }
  return $worst
}

proc set_knob {class derate} {
  set_timing_derate {*}[dict get $class knob] $derate [get_lib_cells */[dict get $class macro]]
}

# Each probe is a timing update with the knob at one derate. Derates are
# searched as x, in hundredths, signed so that a larger x is always the
# harder side.
proc probe {class x} {
  global probes worst_at
  set_knob $class [expr {[dict get $class dir] * $x / 100.0}]
  set worst [worst_path $class]
  if {$worst eq ""} {
    error "no [dict get $class name] path left at derate [expr {abs($x) / 100.0}]"
  }
  incr probes
  dict set worst_at [format %.1f $x] $worst
  lindex $worst 0
}

# The first derate on the 0.01 grid at which the class fails, proven by a
# passing probe 0.01 below it. Steps start at 0.05 and are then aimed by
# interpolation between the probes, with bisection whenever that does not
# halve the bracket. Returns "" when the class still passes at the bound.
proc first_failure {class locked bound} {
  set dir [dict get $class dir]
  set bound_x [expr {$dir * round($bound * 100)}]
  set s_hi [probe $class $bound_x]
  if {$s_hi >= 0} {
    return ""
  }
  set hi $bound_x

  set locked_x [expr {$dir * $locked * 100.0}]
  set s_locked [probe $class $locked_x]
  if {$s_locked >= 0} {
    set lo $locked_x
    set s_lo $s_locked
    set x [expr {5 * (floor($lo / 5.0) + 1)}]
  } else {
    # fails at the locked derate: the bracket reaches back to the typical view
    set hi $locked_x
    set s_hi $s_locked
    set lo [expr {$dir * 100}]
    set s_lo [probe $class $lo]
    if {$s_lo < 0} {
      return [expr {$lo / double($dir * 100)}]
    }
    set x [expr {ceil($hi) - 1}]
  }

  set previous ""
  set widths {}
  while {$hi - $lo > 1} {
    set x [expr {min(max($x, floor($lo) + 1), ceil($hi) - 1)}]
    set slack [probe $class $x]
    if {$slack >= 0} {
      set previous [list $lo $s_lo]
      set lo $x
      set s_lo $slack
    } else {
      set hi $x
      set s_hi $slack
    }
    lappend widths [expr {$hi - $lo}]

    # next probe: past the last two passes, or between the bracket ends
    lassign $previous x_prev s_prev
    if {$slack >= 0 && $previous ne "" && $s_prev > $s_lo} {
      set x [expr {ceil($lo + $s_lo * ($lo - $x_prev) / ($s_prev - $s_lo))}]
    } else {
      set x [expr {floor($lo + $s_lo * ($hi - $lo) / ($s_lo - $s_hi))}]
    }
    if {[llength $widths] >= 3 && [lindex $widths end] > 0.5 * [lindex $widths end-2]} {
      set x [expr {round(($lo + $hi) / 2.0)}]
    }
  }
  expr {$hi / double($dir * 100)}
}

# ===========================================================================
# Paths at the SDC's derates
# ===========================================================================

set results {}
foreach class $classes {
  set key [list [dict get $class macro] [dict get $class name] [dict get $class check]]
  if {[llength [dict get $class pins]] == 0} {
    dict set results $key [dict create state tied tied [dict get $class tied]]
    continue
  }
  set ends [llength [class_ends $class 100000]]
  if {$ends == 0} {
    fail "[short_name [dict get $class macro]] [dict get $class name]: no [dict get $class check] path"
    dict set results $key [dict create state missing]
    continue
  }
  set slack [lindex [worst_path $class] 0]
  set slews {}
  if {[dict get $class name] ne "read"} {
    foreach pin [dict get $class pins] {
      lappend slews [get_property $pin slew_max]
    }
  }
  set slew [expr {[llength $slews] ? [tcl::mathfunc::max {*}$slews] : ""}]
  dict set results $key [dict create state timed ends $ends sdc $slack slew $slew \
                           tied [dict get $class tied]]
}

# ===========================================================================
# Margin search
# ===========================================================================

# the search goes far past a derate of 2.0 on purpose
suppress_message STA 469

set probes 0
set start [clock seconds]
foreach class $classes {
  set key [list [dict get $class macro] [dict get $class name] [dict get $class check]]
  if {![dict exists $results $key] || [dict get $results $key state] ne "timed"} continue
  set worst_at {}
  set sdc_value [dict get $sdc_derates [dict get $class knob]]
  if {[dict get $class check] eq "setup"} {
    set locked $locked_derate
    set bound  $derate_ceiling
  } else {
    set locked $sdc_value
    set bound  0.0
  }

  if {[catch {first_failure $class $locked $bound} factor]} {
    fail "[short_name [dict get $class macro]] [dict get $class name]: $factor"
    set_knob $class $sdc_value
    continue
  }
  set locked_x [format %.1f [expr {[dict get $class dir] * $locked * 100.0}]]
  if {![dict exists $worst_at $locked_x]} {
    probe $class $locked_x
  }
  dict set results $key locked [lrange [dict get $worst_at $locked_x] 0 2]
  dict set results $key bound [lindex [dict get $worst_at [format %.1f [expr {[dict get $class dir] * round($bound * 100)}]]] 0]
  dict set results $key factor $factor
  if {$factor eq ""} {
    if {[dict get $class check] eq "setup"} {
      fail "[short_name [dict get $class macro]] [dict get $class name]: passes at a derate of $bound"
    }
  } else {
    set fail_x [format %.1f [expr {[dict get $class dir] * $factor * 100}]]
    if {![dict exists $worst_at $fail_x]} {
      probe $class $fail_x
    }
    dict set results $key first [lrange [dict get $worst_at $fail_x] 0 2]
  }
  set_knob $class $sdc_value
}
puts [format "margin search: %d timing updates in %d s" $probes [expr {[clock seconds] - $start}]]

# ===========================================================================
# Worst paths and their layout
# ===========================================================================

proc location {pin} {
  set block [ord::get_db_block]
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "no shape for pin [get_full_name $pin]"
    }
  }
  set unit [$block getDbUnitsPerMicron]
  list [expr {$x / double($unit)}] [expr {$y / double($unit)}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

foreach class $classes {
  if {[dict get $class check] ne "setup"} continue
  set key [list [dict get $class macro] [dict get $class name] [dict get $class check]]
  if {![dict exists $results $key locked]} continue
  puts "=== worst [dict get $class name] path of the [short_name [dict get $class macro]] macros, slow corner"
  set path_end [lindex [worst_path $class] 3]
  set pins [lmap point [get_property $path_end points] { get_property $point pin }]

  # cells between the first and last pin, and the wire they span
  set cells {}
  set along 0.0
  set previous [location [lindex $pins 0]]
  foreach pin [lrange $pins 1 end] {
    set here [location $pin]
    set along [expr {$along + [distance $previous $here]}]
    set previous $here
    if {$pin ne [lindex $pins end]} {
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] [get_property $cell ref_name]
    }
  }
  set span [distance [location [lindex $pins 0]] [location [lindex $pins end]]]
  set masters [lmap master [dict values $cells] { regsub {^sky130_fd_sc_hd__} $master {} }]
  puts [format "pin to pin %.0f um, along the path %.0f um, %d cells: %s" \
    $span $along [dict size $cells] [join $masters " "]]
  if {[dict get $class name] eq "read"} {
    report_checks -path_delay max -scenes slow -through [dict get $class pins] \
      -fields {slew cap fanout} -digits 3
  } else {
    report_checks -path_delay max -scenes slow -to [dict get $class pins] \
      -fields {slew cap fanout} -digits 3
  }
}

puts "=== limit checks on macro pins, slow corner"
set names [concat {*}[dict values $macros]]
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow}
set count 0
foreach line [split $text \n] {
  if {[regexp {^(\S+)/\S+\s} $line -> inst] && $inst in $names} {
    puts $line
    incr count
  }
}
puts "$count limit violations on macro pins"

# ===========================================================================
# Tables
# ===========================================================================

proc path_text {worst} {
  lassign $worst slack from to
  return "$from -> $to"
}

puts ""
puts "=== setup margin of the SRAM paths, slow corner"
puts "The late derate of the macro cells alone is raised until the first path"
puts "of a class fails. It scales the clock to output arc for read data and the"
puts "setup check for the other classes. The kit ratio is the largest delay"
puts "ratio for read data and the largest setup ratio otherwise."
puts [format "%-8s %-7s %5s %8s %9s %10s %9s %6s %8s" \
  class macro paths "slew ns" "sdc ns" "1.166 ns" "fails at" "kit" headroom]
set below {}
foreach class $classes {
  if {[dict get $class check] ne "setup"} continue
  set macro [short_name [dict get $class macro]]
  set key [list [dict get $class macro] [dict get $class name] setup]
  if {![dict exists $results $key]} continue
  set result [dict get $results $key]
  if {[dict get $result state] eq "tied"} {
    puts [format "%-8s %-7s %5s  all %d pins tied" [dict get $class name] $macro - [dict get $result tied]]
    continue
  }
  if {![dict exists $result factor] || [dict get $result factor] eq ""} {
    puts [format "%-8s %-7s %5s  not measured" [dict get $class name] $macro -]
    continue
  }
  set bar [dict get $bars [expr {[dict get $class name] eq "read" ? "delay" : "setup"}]]
  set factor [dict get $result factor]
  set slew [dict get $result slew]
  puts [format "%-8s %-7s %5d %8s %9.3f %10.3f %9.2f %6.3f %8.2f" \
    [dict get $class name] $macro [dict get $result ends] \
    [expr {$slew eq "" ? "-" : [format %.3f $slew]}] \
    [dict get $result sdc] [lindex [dict get $result locked] 0] $factor $bar [expr {$factor / $bar}]]
  puts "         worst at 1.166:  [path_text [dict get $result locked]]"
  if {[lrange [dict get $result first] 1 2] ne [lrange [dict get $result locked] 1 2]} {
    puts "         first to fail:   [path_text [dict get $result first]]"
  }
  if {$factor < $bar} {
    lappend below "[dict get $class name] $macro"
  }
}
if {[llength $below] > 0} {
  puts "below the kit ratio: [join $below {, }]"
} else {
  puts "below the kit ratio: none"
}

puts ""
puts "=== hold margin of the SRAM paths, fast corner"
puts "The early derate of the macro cells is lowered towards 0, on the clock to"
puts "output arc for read data and on the hold check for the input pins."
puts [format "%-8s %-7s %5s %10s %9s %9s %9s" class macro paths "sdc derate" "sdc ns" "0.00 ns" "fails at"]
foreach class $classes {
  if {[dict get $class check] ne "hold"} continue
  set key [list [dict get $class macro] [dict get $class name] hold]
  set result [dict get $results $key]
  if {[dict get $result state] eq "tied"} continue
  if {![dict exists $result factor]} {
    puts [format "%-8s %-7s %5s  not measured" [dict get $class name] [short_name [dict get $class macro]] -]
    continue
  }
  set factor [dict get $result factor]
  puts [format "%-8s %-7s %5d %10.2f %9.3f %9.3f %9s" \
    [dict get $class name] [short_name [dict get $class macro]] [dict get $result ends] \
    [dict get $sdc_derates [dict get $class knob]] [dict get $result sdc] [dict get $result bound] \
    [expr {$factor eq "" ? "none" : [format %.2f $factor]}]]
  puts "         worst:  [path_text [dict get $result locked]]"
}

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
  puts "sram_margin: FAIL"
  exit 1
}
puts "sram_margin: done"
