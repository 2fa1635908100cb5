# ---------------------------------------------------------------------------
# eco.tcl: CONFIG error flag on spare cells, metal only
# ---------------------------------------------------------------------------

read_db $::env(LYSSA_ECO_START)
set block [ord::get_db_block]
set out   $::env(LYSSA_ECO_OUT)

# as in the flow's routing stage
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
set_global_routing_layer_adjustment met1-met3 0.05

set cells_before [llength [$block getInsts]]

# ===========================================================================
# Spare cells
# ===========================================================================

set spares {}
set channel [open $::env(LYSSA_ECO_NAMES)]
foreach line [split [read $channel] \n] {
  set name [lindex [string trim $line] 0]
  if {$name eq "" || [string match #* $name]} continue
  if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
    error "eco: spare $name is not in the database"
  }
  lappend spares $name
}
close $channel
puts "eco: [llength $spares] spare cells listed"

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is open" }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The unused spare of a master nearest to a point. Each spare is taken once.
set used {}
proc take_spare {role pattern point} {
  global spares used
  lassign $point x y
  set best ""
  foreach name $spares {
    if {[dict exists $used $name]} continue
    set inst [find_inst $name]
    if {![regexp $pattern [[$inst getMaster] getName]]} continue
    lassign [centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no spare left for $role ($pattern)" }
  dict set used [$best getName] $role
  puts [format "eco: %-8s %-24s %s, %.1f um away" $role [$best getName] \
    [[$best getMaster] getName] [expr {$best_distance / 1000.0}]]
  return $best
}

# Pins move from their old nets, spare ties among them, to new ones. Every
# net that gains or loses a pin is routed again.
set touched {}
# Spares and their ties may be held with dont_touch, which refuses any
# connection; it is lifted for the change and set back after it.
proc rewire {inst pin net} {
  global touched
  set names [list [$net getName]]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    lappend names [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  foreach name $names {
    dict set touched $name 1
  }
  return $names
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# ===========================================================================
# Nets of the base
# ===========================================================================

set rdata_31 [find_inst {u_regs.u_axil.s_axil_rdata[31]$_DFFE_PP_}]
set bresp_1  [find_inst {u_regs.u_axil.s_axil_bresp[1]$_DFFE_PP0P_}]
set rresp_1  [find_inst {u_regs.u_axil.s_axil_rresp[1]$_DFFE_PP0P_}]
set rdata_1  [find_inst {u_regs.u_axil.s_axil_rdata[1]$_DFFE_PP_}]

set rdata_31_data [pin_net $rdata_31 D]

# Bit 1 is the only CONFIG bit that reads 1, so the a221o that drives the
# data input of rdata[1] takes the CONFIG read select on its C1 input.
set config_gate ""
foreach iterm [[pin_net $rdata_1 D] getITerms] {
  if {[$iterm isOutputSignal]} { set config_gate [$iterm getInst] }
}
if {$config_gate eq "" || ![string match *__a221o_* [[$config_gate getMaster] getName]]} {
  error "eco: the data input of rdata\[1\] is not driven by an a221o"
}
set config_select [pin_net $config_gate C1]
puts "eco: CONFIG read select [$config_select getName] from [$config_gate getName]"

# The select's own nor3b is too weak for the wire to a spare cluster (1.27 ns
# at the slow corner), so the select is built again in spares from the
# nor3b's inputs, whose inverter and nand2 drivers take the long wires.
set config_decode ""
foreach iterm [$config_select getITerms] {
  if {[$iterm isOutputSignal]} { set config_decode [$iterm getInst] }
}
if {$config_decode eq "" || ![string match *__nor3b_* [[$config_decode getMaster] getName]]} {
  error "eco: the CONFIG read select is not driven by a nor3b"
}
set decode_a   [pin_net $config_decode A]
set decode_b   [pin_net $config_decode B]
set decode_c_n [pin_net $config_decode C_N]
puts "eco: select inputs [$decode_a getName], [$decode_b getName], [$decode_c_n getName] from [$config_decode getName]"

set loads {}
foreach inst [list $rdata_31 $bresp_1 $rresp_1 $config_decode] {
  lappend loads [centre $inst]
}
set x 0
set y 0
foreach point $loads {
  incr x [lindex $point 0]
  incr y [lindex $point 1]
}
set point [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]

# ===========================================================================
# Timing views
# ===========================================================================

# slow corner with the kit's max rules, as the clock report reads the tree
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(LYSSA_VIEWS)/*.lib] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(LYSSA_ECO_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
define_process_corner -ext_model_index 0 X
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
extract_parasitics -ext_model_file $rules -for_timing

proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return $late
  }
  error "eco: no rising $clock edge at [get_full_name $pin]"
}

# ===========================================================================
# Patch
# ===========================================================================

global_route -start_incremental

set flag   [take_spare flag   {__dfrtp_} $point]
set either [take_spare either {__nor2_[0-9]} $point]
set held   [take_spare held   {__inv_[0-9]} $point]
set next   [take_spare next   {__nand2_[0-9]} $point]
set decode [take_spare decode {__nor2_[0-9]} $point]
set config [take_spare config {__nand2_[0-9]} $point]
set select [take_spare select {__mux2_[0-9]} $point]

# Clock leaf of the flag. Every sink of both clocks must stay inside the
# window that the insertion and skew limits leave. A leaf qualifies when its
# sinks keep 0.1 ns to both ends of that window, which covers the flag's own
# wire and the spread between this extraction and the clock report's; the
# nearest qualifying leaf is taken.
set insertion_limit 3.5
set skew_limit      0.7
set leaf_margin     0.1

set arrivals {}
foreach clock {clk axil_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match *dlclkp* [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} continue
    set time [rise_arrival $pin $clock]
    lappend arrivals $time
    if {$clock eq "axil_clk"} {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $time
    }
  }
}
set arrivals [lsort -real $arrivals]
set lower [expr {[lindex $arrivals end] - $skew_limit}]
set upper [expr {min($insertion_limit, [lindex $arrivals 0] + $skew_limit)}]
puts [format "eco: sinks arrive %.3f to %.3f ns, so a new sink may arrive %.3f to %.3f ns" \
  [lindex $arrivals 0] [lindex $arrivals end] $lower $upper]

lassign [centre $flag] fx fy
set clock ""
puts [format "eco: %-28s %5s %8s %8s %8s %8s" leaf sinks "min ns" "max ns" "margin" "um"]
foreach name [lsort [dict keys $leaves]] {
  set times [lsort -real [dict get $leaves $name]]
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  lassign [centre $driver] cx cy
  set distance [expr {(abs($cx - $fx) + abs($cy - $fy)) / 1000.0}]
  set margin [expr {min([lindex $times 0] - $lower, $upper - [lindex $times end])}]
  puts [format "eco: %-28s %5d %8.3f %8.3f %8.3f %8.1f" $name [llength $times] \
    [lindex $times 0] [lindex $times end] $margin $distance]
  if {$margin < $leaf_margin} continue
  if {$clock eq "" || $distance < $best_distance} {
    set clock $net
    set best_margin $margin
    set best_distance $distance
  }
}
if {$clock eq ""} { error "eco: no axil_clk leaf keeps $leaf_margin ns to the window's ends" }
puts [format "eco: clock %s, margin %.3f ns, %.1f um away" [$clock getName] $best_margin $best_distance]
set leaf_load [expr {[get_property [get_nets [$clock getName]] capacitance] * 1000.0}]

# reset of the register half's flop nearest the spare flop
set nearest ""
foreach inst [$block getInsts] {
  if {![string match u_regs.u_axil.* [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} continue
  lassign [centre $inst] cx cy
  set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
set reset [pin_net $nearest RESET_B]
puts "eco: reset [$reset getName] from [$nearest getName]"

set error_none   [new_net eco_error_none]
set error_seen   [new_net eco_error_seen]
set error_seen_n [new_net eco_error_seen_n]
set error_next   [new_net eco_error_next]
set config_any   [new_net eco_config_any]
set config_n     [new_net eco_config_n]
set config_31    [new_net eco_config_31]

# next = seen | bresp[1] | rresp[1]
rewire $either A [pin_net $bresp_1 Q]
rewire $either B [pin_net $rresp_1 Q]
rewire $either Y $error_none
rewire $held A $error_seen
rewire $held Y $error_seen_n
rewire $next A $error_none
rewire $next B $error_seen_n
rewire $next Y $error_next

rewire $flag D $error_next
rewire $flag CLK $clock
rewire $flag RESET_B $reset
rewire $flag Q $error_seen

# select_n = !(!A & !B & C_N), the nor3b's function inverted
rewire $decode A $decode_a
rewire $decode B $decode_b
rewire $decode Y $config_any
rewire $config A $config_any
rewire $config B $decode_c_n
rewire $config Y $config_n

# rdata[31] takes the flag while the select is high, when the old data
# input is 0.
rewire $select A0 $error_seen
rewire $select A1 $rdata_31_data
rewire $select S $config_n
rewire $select X $config_31
rewire $rdata_31 D $config_31

# ===========================================================================
# Routing
# ===========================================================================

proc reroute {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::out/eco_drc.rpt -verbose 1
}

reroute [dict keys $touched]

# A rerouted net with an antenna fault gets the nearest spare diode, and the
# net and the diode's old tie are routed again.
set faults 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[check_antennas -net $name] == 0} continue
  incr faults
  global_route -start_incremental
  set diode [take_spare diode {__diode_} [centre [[lindex [$net getITerms] 0] getInst]]]
  reroute [rewire $diode DIODE $net]
}
puts "eco: rerouted nets with antenna faults: $faults"
puts "eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"

set violations [check_antennas -report_file $out/antennas.rpt]
if {$violations != 0} {
  error "eco: $violations nets break antenna rules, see $out/antennas.rpt"
}
if {[file size $out/eco_drc.rpt] > 0} {
  error "eco: routing violations, see $out/eco_drc.rpt"
}

# Fill cells stay where they are: the spares were placed before them, and
# no cell moves. The block has no metal fill.
global_connect
check_placement -verbose

if {[llength [$block getInsts]] != $cells_before} {
  error "eco: cell count changed from $cells_before to [llength [$block getInsts]]"
}

# ===========================================================================
# Touched nets
# ===========================================================================

# Each routed net at the slow corner with the kit's max rules, against the
# slew limits of data (1.0 ns) and clock nets (0.5 ns)
extract_parasitics -ext_model_file $rules -for_timing

set report [open $out/eco_nets.rpt w]
set over 0
puts $report [format "%-32s %-24s %8s %8s %8s %6s" net driver "um" "fF" "slew ns" limit]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
  set driver "-"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
  }
  set length 0.0
  if {[$net getWire] ne "NULL"} {
    set length [expr {[[$net getWire] getLength] / 1000.0}]
  }
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set limit [expr {$name eq [$clock getName] ? 0.5 : 1.0}]
  set load [expr {[get_property [get_nets $name] capacitance] * 1000.0}]
  puts $report [format "%-32s %-24s %8.1f %8.1f %8.3f %6.1f" $name [string map {sky130_fd_sc_hd__ ""} $driver] \
    $length $load $slew $limit]
  if {$slew > $limit} { incr over }
}
puts $report [format "clock leaf %s: %.1f fF before the ECO, %.1f fF after" [$clock getName] $leaf_load \
  [expr {[get_property [get_nets [$clock getName]] capacitance] * 1000.0}]]
close $report
puts [read [open $out/eco_nets.rpt]]

set channel [open $out/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

if {$over > 0} {
  error "eco: $over touched nets over their slew limit, see $out/eco_nets.rpt"
}

# ===========================================================================
# Results
# ===========================================================================

write_db $out/lyssa_cabac_eco.odb
write_def $out/lyssa_cabac_eco.def

set channel [open $out/spares_used.txt w]
dict for {name role} $used {
  puts $channel "$role $name"
}
close $channel

set channel [open $out/spares_unused.txt w]
foreach name $spares {
  if {![dict exists $used $name]} { puts $channel $name }
}
close $channel
puts "eco: [dict size $used] spares used, [expr {[llength $spares] - [dict size $used]}] left"
