# ---------------------------------------------------------------------------
# clock_slew.tcl: slew on the clock network against the SDC's clock limit
# ---------------------------------------------------------------------------
#
# openroad -exit scripts/clock_slew.tcl, with LYSSA_DEF (a routed layout),
# LYSSA_CORNER (slow, typical or fast), LYSSA_MODE and LYSSA_SDC (one
# mode's constraints), LYSSA_SPEF (the corner's parasitics written beside
# it, as for extract_layout) and LYSSA_VIEWS in the environment. Wires are
# extracted with the kit's rules of the corner: max, nom or min.
#
# Every pin that the timer counts in the clock network (sta::is_clock) is
# held to the limit of the SDC line 'set_max_transition -clock_path LIMIT
# [all_clocks]', which each mode's SDC, or a file that it sources, must set
# once. Each mode and corner is timed in a session of its own. The result names each
# pin over the limit with its rise and fall slews. Exits 1 when a pin is
# over, or when the limit, the corner or the clock network cannot be found.

source [file join [file dirname [info script]] load_layout.tcl]
source [file join [file dirname [info script]] extract_layout.tcl]

set corner $::env(LYSSA_CORNER)
set mode   $::env(LYSSA_MODE)
set sdc    $::env(LYSSA_SDC)

proc fail {message} {
  puts "FAIL  $message"
  puts "clock_slew: FAIL"
  exit 1
}

# The clock limit, from the SDC and the files that it sources
proc clock_limit {file} {
  set found {}
  set source [open $file]
  set text [read $source]
  close $source
  foreach line [split $text \n] {
    # a file beside the SDC, named as the SDCs here name it, or a path
    if {[regexp {^\s*source\s+\[file join \[file dirname \[file normalize \[info script\]\]\]\s+(\S+)\]\s*$} $line -> name]} {
      set name [file join [file dirname $file] $name]
    } elseif {[regexp {^\s*source\s+([^\s\[\]]+)\s*$} $line -> name]} {
      set name [file join [file dirname $file] $name]
    } elseif {[regexp {^\s*source\s} $line]} {
      fail "$file: a source line that this check cannot read: [string trim $line]"
    }
    if {[regexp {^\s*source\s} $line]} {
      if {![file exists $name]} { fail "$file sources $name, which is missing" }
      lappend found {*}[clock_limit $name]
    } elseif {[regexp {^\s*set_max_transition\s+-clock_path\s+(\S+)\s+\[all_clocks\]\s*$} $line -> value]} {
      lappend found $value
    } elseif {[regexp {set_max_transition.*-clock_path} $line]} {
      fail "$file: a clock limit that this check cannot read: [string trim $line]"
    }
  }
  return $found
}

set limits [clock_limit $sdc]
if {[llength $limits] != 1 || ![string is double -strict [lindex $limits 0]]} {
  fail "$sdc sets the clock limit [llength $limits] times ($limits), not once"
}
set limit [lindex $limits 0]

if {![dict exists $lyssa_corner_libs $corner]} { fail "no corner $corner" }
load_layout $::env(LYSSA_DEF) [list $corner]
extract_layout $::env(LYSSA_SPEF) [list $corner]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Pins of the clock network, ports among them
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { lappend pins $pin }
}
set ports {}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} { lappend ports $port }
}
if {[llength $pins] == 0} { fail "no pin in the clock network" }

set over {}
set worst 0.0
set worst_pin ""
foreach object [concat $ports $pins] {
  set rise [get_property $object slew_max_rise]
  set fall [get_property $object slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    fail "no slew at [get_full_name $object]"
  }
  set slew [expr {max($rise, $fall)}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $object]
  }
  if {$slew > $limit} {
    lappend over [list $slew $rise $fall [get_full_name $object]]
  }
}

puts [format "clock_slew: %s, %s corner, %d ports and %d pins on the clock network, limit %.3f ns" \
  $mode $corner [llength $ports] [llength $pins] $limit]
puts [format "clock_slew: worst %.4f ns at %s" $worst $worst_pin]
foreach item [lsort -real -decreasing -index 0 $over] {
  lassign $item slew rise fall name
  puts [format "OVER  %-60s rise %.4f fall %.4f ns" $name $rise $fall]
}
if {[llength $over] > 0} {
  fail [format "%s %s: %d pins over %.3f ns" $mode $corner [llength $over] $limit]
}
puts "clock_slew: pass"
