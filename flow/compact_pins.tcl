# ---------------------------------------------------------------------------
# compact_pins.tcl: pin edges of the compact derivative
# ---------------------------------------------------------------------------
#
# The clock generator sits off the northwest corner, the syntax source to
# the north, the stream's consumer to the east and the register master to
# the west: clocks and resets westmost on the north edge, the interfaces by
# the spans of LYSSA_PIN_SPANS.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

# ===========================================================================
# Clock entry
# ===========================================================================

# The clock and reset pins stand on met2 tracks (offset 0.23 um, pitch
# 0.46 um), 4.6 um apart eastwards from the entry distance.
set track_x [expr {0.23 + 0.46 * ceil(($::env(LYSSA_CLOCK_ENTRY) - 0.23) / 0.46)}]
foreach port $::env(LYSSA_CLOCK_PINS) {
  place_pin -pin_name $port -layer met2 -location [list $track_x $die_h] \
    -pin_size {0.28 1.0} -force_to_die_boundary
  set track_x [expr {$track_x + 0.46 * 10}]
}

# ===========================================================================
# Interfaces
# ===========================================================================

foreach {pattern edge low high} $::env(LYSSA_PIN_SPANS) {
  set length [expr {$edge in {left right} ? $die_h : $die_w}]
  set_io_pin_constraint -pin_names [port_names $pattern] \
    -region $edge:[format "%.2f-%.2f" [expr {$low * $length}] [expr {$high * $length}]]
}
