# ---------------------------------------------------------------------------
# handoff_views.tcl: hand-off views of the routed block
# ---------------------------------------------------------------------------
#
# One part a session, with LYSSA_DEF, LYSSA_VIEWS, LYSSA_HANDOFF (output
# folder) and LYSSA_PART in the environment:
#   layout       netlist, abstract LEF and pin order
#   parasitics   the parasitics of each corner (NAME_max.spef for slow,
#                NAME_min.spef for fast)
#   constraints  one mode's SDC with the port budgets resolved against the
#                slow corner's parasitics in the output folder (LYSSA_MODE,
#                LYSSA_SDC)
#   model        one mode's timing model at one corner, from that corner's
#                parasitics in the output folder (LYSSA_MODE, LYSSA_CORNER,
#                LYSSA_SDC)
# A timing model is written in a session of its own for each corner, since
# with several corners loaded the fast model takes the slow clock-to-output
# delays.

source [file join [file dirname [info script]] load_layout.tcl]
source [file join [file dirname [info script]] extract_layout.tcl]

set out  $::env(LYSSA_HANDOFF)
set top  lyssa_cabac
set part $::env(LYSSA_PART)

# ===========================================================================
# Layout views
# ===========================================================================

if {$part eq "layout"} {
  load_layout $::env(LYSSA_DEF) {slow}

  # physical-only cells stay out of the netlist
  set physical {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$cell getName]]} {
        lappend physical [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$top.v
  write_abstract_lef -bloat_occupied_layers $out/$top.lef

  # pin order: edge, then position along it
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set rows  {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      set gaps [list \
        north [expr {[$die yMax] / double($dbu) - $y}] \
        east  [expr {[$die xMax] / double($dbu) - $x}] \
        south [expr {$y - [$die yMin] / double($dbu)}] \
        west  [expr {$x - [$die xMin] / double($dbu)}]]
      set edge  north
      set least Inf
      foreach {side gap} $gaps {
        if {$gap < $least} {
          set least $gap
          set edge $side
        }
      }
      set along [expr {$edge in {north south} ? $x : $y}]
      set rank  [lsearch {north east south west} $edge]
      lappend rows [list $rank $along [$bterm getName] [string tolower [$bterm getIoType]] $edge $layer $x $y]
    }
  }
  set rows [lsort -real -index 1 $rows]
  set rows [lsort -integer -index 0 $rows]
  set channel [open $out/${top}_pins.csv w]
  puts $channel "pin,direction,edge,layer,x_um,y_um"
  foreach row $rows {
    lassign $row rank along name direction edge layer x y
    puts $channel [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
  }
  close $channel
  puts "handoff: [llength $rows] pins, netlist and LEF written"
}

# ===========================================================================
# Parasitics
# ===========================================================================

if {$part eq "parasitics"} {
  load_layout $::env(LYSSA_DEF)
  extract_layout $out/$top.spef
  puts "handoff: parasitics of both corners written"
}

# ===========================================================================
# Constraints
# ===========================================================================

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks as it is read. The parasitics are read first, since
# without wires it picks a register whose arrival is up to 0.31 ns off the
# one that the sign-off command sees.
if {$part eq "constraints"} {
  set mode $::env(LYSSA_MODE)
  load_layout $::env(LYSSA_DEF) {slow}
  set ::clock_tree_built 1
  read_spef -corner slow [corner_spef $out/$top.spef slow]
  read_sdc $::env(LYSSA_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/${top}_$mode.sdc
  puts "handoff: constraints of mode $mode written"
}

# ===========================================================================
# Timing model
# ===========================================================================

# The mission-mode model keeps the plain names; the shift-mode model, whose
# case analysis turns off the register reset's paths, is named for its mode.
if {$part eq "model"} {
  set corner $::env(LYSSA_CORNER)
  set mode   $::env(LYSSA_MODE)
  set name   [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
  load_layout $::env(LYSSA_DEF) [list $corner]
  set ::clock_tree_built 1
  read_spef -corner $corner [corner_spef $out/$top.spef $corner]
  read_sdc $::env(LYSSA_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -corner $corner -library_name $name -cell_name $top $out/$name.lib
  puts "handoff: timing model of mode $mode, corner $corner written"
}

if {$part ni {layout parasitics constraints model}} {
  error "handoff: unknown part '$part'"
}
