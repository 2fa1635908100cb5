# ---------------------------------------------------------------------------
# eco_reach.tcl: base nets that an ECO may tap, and their clusters
# ---------------------------------------------------------------------------

read_db $::env(LYSSA_ECO_START)
set block [ord::get_db_block]

# slow corner with the kit's max rules
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(LYSSA_VIEWS)/*.lib] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(LYSSA_ECO_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
# A placed database has no wires, so its loads come from the placement
# estimate with the platform's layer values.
if {[info exists ::env(LYSSA_REACH_ESTIMATE)] && $::env(LYSSA_REACH_ESTIMATE)} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    -for_timing
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ===========================================================================
# Spare clusters
# ===========================================================================

set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    dict lappend clusters $cluster [centre $inst]
  }
}
if {[dict size $clusters] == 0} { error "eco_reach: no spare cells in the database" }

# ===========================================================================
# Nets
# ===========================================================================

# Each net once, with its driver, its load and the distances from the
# driver to the nearest and the farthest cell of its nearest cluster
set output [open $::env(LYSSA_REACH) w]
set seen {}
proc visit {net group depth} {
  global seen output clusters
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [string match spare_* [[$driver getInst] getName]]} return
  dict set seen [$net getName] 1
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  lassign [centre $inst] x y

  set nearest ""
  dict for {cluster points} $clusters {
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
  set load [expr {[get_property [get_nets [$net getName]] capacitance] * 1000.0}]
  puts $output [format "%-18s %-40s %-28s %-6s %8.1f %8.1f %8.1f" $group [$net getName] $master \
    [[$driver getMTerm] getName] $load [expr {$nearest / 1000.0}] [expr {$farthest / 1000.0}]]

  if {$depth > 0 && ![regexp {__s?e?df} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { visit [$iterm getNet] $group [expr {$depth - 1}] }
    }
  }
}

# register flops' outputs, and their data and enable cones three gates deep
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_regs.* $name] || [$inst findITerm Q] eq "NULL"} continue
  set half [expr {[string match u_regs.u_axil.* $name] ? "axil" : "core"}]
  visit [[$inst findITerm Q] getNet] register_$half 0
  foreach pin {D DE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} { visit [$iterm getNet] decode_$half 3 }
  }
}

# control state of the units
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_regs.* $name] || ![regexp {state|valid|busy} $name] || [$inst findITerm Q] eq "NULL"} continue
  visit [[$inst findITerm Q] getNet] unit_state 0
}
close $output
puts "eco_reach: [dict size $seen] nets, [dict size $clusters] clusters"
