# ---------------------------------------------------------------------------
# drive_rule.tcl: register-half drivers sized to the ECO drive rule
# ---------------------------------------------------------------------------
#
# Sourced by the spare hook of the compact derivative once its clusters
# stand, and by the global route hook after the repairs. Each net of the register half that an ECO is likely to tap (the
# flop outputs of u_regs.u_axil, and the decode within three gates of those
# flops' data and enable pins) must rise and fall within 1.0 ns at the slow
# corner carrying its load, the wire to the farthest cell of its nearest
# cluster and one spare input (the specification's ECO rules). Drivers that
# the placement estimate puts over LYSSA_DRIVE_RULE ns take the smallest
# drive of their cell that meets it, or a buffer for their loads where none
# does (scripts/drive_rule.py); the margin below 1.0 ns is for the routed
# wire.

# The spare hook sizes on the placement estimate; the global route hook
# sets drive_stage to routed and sizes again on the routes, after the hold
# repair has added its delay cells.
if {![info exists drive_stage]} { set drive_stage placed }
if {$drive_stage eq "routed"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc drive_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set drive_clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend drive_clusters $cluster [drive_centre $inst]
  }
}

set drive_nets [dict create]
proc drive_visit {net depth} {
  upvar 1 drive_nets drive_nets
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $drive_nets [$net getName]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [string match spare_* [[$driver getInst] getName]]} return
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} return
  dict set drive_nets [$net getName] $inst
  if {$depth > 0 && ![regexp {__s?e?df} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { uplevel 1 [list drive_visit [$iterm getNet] [expr {$depth - 1}]] }
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match u_regs.u_axil.* [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
  drive_visit [[$inst findITerm Q] getNet] 0
  foreach pin {D DE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { drive_visit [$iterm getNet] 3 }
  }
}

set listing $::env(LYSSA_BUILD)/reports/drive_rule/$drive_stage
file mkdir $listing
set output [open $listing/nets.txt w]
dict for {name inst} $drive_nets {
  lassign [drive_centre $inst] x y
  set nearest ""
  dict for {cluster points} $drive_clusters {
    set near 1e12
    set far 0
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      set near [expr {min($near, $distance)}]
      set far [expr {max($far, $distance)}]
    }
    if {$nearest eq "" || $near < $nearest} {
      set nearest $near
      set farthest $far
    }
  }
  set load [expr {[get_property [get_nets $name] capacitance] * 1000.0}]
  puts $output [format "%s %s %.1f %.1f" [$inst getName] [[$inst getMaster] getName] $load [expr {$farthest / 1000.0}]]
}
close $output

exec python3 $::env(LYSSA_ROOT)/scripts/drive_rule.py $listing/nets.txt $::env(LYSSA_DRIVE_RULE) > $listing/sizes.txt
set resized 0
set drive_buffers 0
foreach line [split [string trim [read [set handle [open $listing/sizes.txt]]]] "\n"] {
  if {[string match "#*" $line]} {
    puts "drive_rule: [string range $line 2 end]"
    continue
  }
  lassign $line name cell buffer
  set inst [$block findInst $name]
  if {$cell eq "-"} {
    puts "drive_rule: no drive of [[$inst getMaster] getName] meets the rule at $name"
    continue
  }
  if {$cell ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    incr resized
  }
  if {$buffer eq ""} continue
  # the driver keeps only the buffer, which takes every load
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/[[$output getMTerm] getName]]] \
    -filter "direction == input"]
  lassign [drive_centre $inst] x y
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $buffer -load_pins $loads -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name drive_${drive_stage}_$drive_buffers -net_name drive_${drive_stage}_${drive_buffers}_y
  incr drive_buffers
}
close $handle
puts "drive_rule: $drive_stage, [dict size $drive_nets] register-half nets, $resized drivers resized, $drive_buffers buffers"
