# ---------------------------------------------------------------------------
# cell_ratios.tcl: typical and slow delays of a few cells
# ---------------------------------------------------------------------------
#
# sta -exit scripts/cell_ratios.tcl, with PDK_ROOT in the environment. Prints
# one 'ratio' line a measured arc, and exits 1 when an arc is not found.

set slew 0.15
set load 0.010

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners typical slow
read_liberty -corner typical $kit/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner slow    $kit/sky130_fd_sc_hd__ss_100C_1v60.lib

# cell, input, output
set gates {
  inv_2    A  Y
  nand2_2  A  Y
  mux2_2   A0 X
  buf_4    A  X
  clkbuf_8 A  X
}
set flops {dfxtp_1 sdfxtp_1}

# ===========================================================================
# Test netlist
# ===========================================================================

set lines {}
set ports {a clk}
foreach {cell input output} $gates {
  lappend ports y_$cell
  lappend lines "  sky130_fd_sc_hd__$cell u_$cell (.$input\(a), .$output\(y_$cell));"
}
foreach cell $flops {
  lappend ports q_$cell
  set scan [expr {[string match s* $cell] ? ", .SCD(a), .SCE(a)" : ""}]
  lappend lines "  sky130_fd_sc_hd__$cell u_$cell (.CLK(clk), .D(a)$scan, .Q(q_$cell));"
}

set channel [file tempfile netlist cell_ratios.v]
puts $channel "module cell_ratios ([join $ports {, }]);"
puts $channel "  input a, clk;"
puts $channel "  output [join [lrange $ports 2 end] {, }];"
puts $channel [join $lines \n]
puts $channel "endmodule"
close $channel
read_verilog $netlist
file delete $netlist
link_design cell_ratios

create_clock -name clk -period 10.0 [get_ports clk]
set_clock_transition $slew [get_clocks clk]
set_input_transition $slew [get_ports a]
set_input_delay 0.0 -clock clk [get_ports a]
set_output_delay 0.0 -clock clk [all_outputs]
set_load $load [all_outputs]

# ===========================================================================
# Arcs
# ===========================================================================

# Arrival at the last point of the worst path to an edge. The input and the
# ideal clock both start at 0, so it is the delay of the one cell.
proc arrival {corner edge to args} {
  set ends [find_timing_paths -path_delay max -scenes $corner -$edge\_to $to {*}$args]
  if {[llength $ends] != 1} {
    return ""
  }
  list [get_property [lindex [get_property [lindex $ends 0] points] end] arrival] \
    [get_property [lindex $ends 0] slack]
}

set failures 0
proc report_arc {cell arc edge kind measure} {
  global slew load failures
  set values {}
  foreach corner {typical slow} {
    set found [{*}$measure $corner]
    if {$found eq ""} {
      puts "cell_ratios: no $edge path for $cell $arc at $corner"
      incr failures
      return
    }
    lappend values $found
  }
  lassign $values typical slow
  puts [format "ratio %-9s %-8s %-4s %-5s %5.3f %6.4f %7.4f %7.4f %6.3f" \
    $cell $arc $edge $kind $slew $load $typical $slow [expr {$slow / $typical}]]
}

proc gate_delay {cell edge corner} {
  lindex [arrival $corner $edge [get_ports y_$cell] -from [get_ports a]] 0
}

proc clock_to_output {cell edge corner} {
  lindex [arrival $corner $edge [get_ports q_$cell] -from [get_pins u_$cell/CLK]] 0
}

# With the clock ideal and the input at 0, the setup time is the period less
# the slack.
proc setup_time {cell edge corner} {
  set found [arrival $corner $edge [get_pins u_$cell/D] -from [get_ports a]]
  if {$found eq ""} {
    return ""
  }
  expr {10.0 - [lindex $found 1] - [lindex $found 0]}
}

foreach edge {rise fall} {
  foreach {cell input output} $gates {
    report_arc $cell $input->$output $edge delay [list gate_delay $cell $edge]
  }
  foreach cell $flops {
    report_arc $cell CLK->Q $edge delay [list clock_to_output $cell $edge]
  }
  foreach cell $flops {
    report_arc $cell D-CLK $edge setup [list setup_time $cell $edge]
  }
}

if {$failures > 0} {
  exit 1
}
