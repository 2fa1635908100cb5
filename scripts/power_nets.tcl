# ---------------------------------------------------------------------------
# power_nets.tcl: power of each cell and the nets it drives
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load_layout.tcl]

set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set def      $::env(LYSSA_DEF)
set run      $::env(LYSSA_SIGNOFF)
set out      $::env(LYSSA_OUT)

# one-line reason and exit
proc fail {reason} {
  puts "power_nets: $reason"
  exit 1
}

# name without escapes
proc plain {object} {
  return [string map {\\ ""} [get_full_name $object]]
}

# inputs of the sign-off power check
set spef       $run/parasitics/tt_025C_1v80.spef
set activity   $run/activity/activity.tcl
set port_loads $run/power/ports.sdc
set macro_libs [lsort [glob -nocomplain $run/power/macro*.lib]]
foreach input [list $def $spef $activity $port_loads {*}$macro_libs] {
  if {![file readable $input]} { fail "$input is missing" }
}
if {[llength $macro_libs] != [llength $lyssa_macros]} {
  fail "$run/power holds [llength $macro_libs] SRAM models, not [llength $lyssa_macros]"
}

# ===========================================================================
# Layout, parasitics and activity
# ===========================================================================

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $lyssa_macros {
  read_lef $::env(LYSSA_VIEWS)/$macro.lef
}
read_liberty $kit/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_def $def
read_spef $spef

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_loads

# The activity file keeps its toggles in the sign-off command's namespace.
namespace eval ::so {}
source $activity
set scene [sta::cmd_scene]

# ===========================================================================
# Clock network
# ===========================================================================

# clock ports to register and SRAM clock pins
set clock_kind {}
set clock_pins {}
set registers  {}
set queue {}
foreach port {clk axil_clk} {
  lappend queue [[sta::top_instance] find_pin $port]
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set iterator [[lindex $queue $next] connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_load] || [$pin is_top_level_port]} continue
    set inst [$pin instance]
    set name [plain $inst]
    set cell [get_property $inst ref_name]
    if {[dict exists $clock_kind $name] || [string match *sky130_sram_* $cell]} continue

    # clock gates pass it on from CLK
    if {[string match *dlclkp* $cell]} {
      if {[get_property $pin lib_pin_name] ne "CLK"} continue
      dict set clock_kind $name gate
    } elseif {[get_property $pin is_register_clock]} {
      dict set clock_pins $name [get_property $pin lib_pin_name]
      dict set registers $name $inst
      continue
    } else {
      dict set clock_kind $name clock
    }
    lappend queue {*}[get_pins -of_objects $inst -filter "direction == output"]
  }
  $iterator finish
}
if {[dict size $clock_pins] == 0} { fail "no register clock pin on clk or axil_clk" }

# ===========================================================================
# Cells
# ===========================================================================

# power, driven nets and data inputs
set rows {}
set driver_of {}
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set cell [get_property $inst ref_name]
  if {[dict exists $clock_kind $name]} {
    set kind [dict get $clock_kind $name]
  } elseif {[dict exists $clock_pins $name]} {
    set kind register
  } elseif {[string match *sky130_sram_* $cell]} {
    set kind macro
  } else {
    set kind cell
  }

  set wire    0.0
  set load    0.0
  set density 0.0
  set inputs  {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set net [$pin net]
    if {$net eq "NULL" || [$pin is_pwr_gnd]} continue
    if {[$pin is_driver]} {
      dict set driver_of [get_full_name $net] $name
      set wire    [expr {$wire + [$net wire_capacitance $scene max]}]
      set load    [expr {$load + [$net pin_capacitance $scene max]}]
      set density [expr {max($density, [lindex [get_property $pin activity] 0])}]
    } elseif {$kind ne "register" || [get_property $pin lib_pin_name] ne [dict get $clock_pins $name]} {
      lappend inputs [get_full_name $net]
    }
  }
  $iterator finish

  set power [lrange [sta::instance_power $inst $scene] 0 2]
  dict set rows $name [list $cell $kind {*}$power $wire $load $density $inputs]
}

# ===========================================================================
# Register clock pins
# ===========================================================================

# With every other pin of a register held still, its internal power is
# that of its clock pin alone.
set clock_internal {}
dict for {name inst} $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq [dict get $clock_pins $name]} continue
    sta::set_power_pin_activity $pin 0 0
  }
}
dict for {name inst} $registers {
  dict set clock_internal $name [lindex [sta::instance_power $inst $scene] 0]
}

# ===========================================================================
# Table
# ===========================================================================

# one row a cell
set table [open $out w]
puts $table [join {instance cell kind internal_w switching_w leakage_w clock_internal_w wire_f pin_f density drivers} \t]
dict for {name row} $rows {
  lassign $row cell kind internal switching leakage wire load density inputs
  set clock 0.0
  if {[dict exists $clock_internal $name]} { set clock [dict get $clock_internal $name] }
  set drivers [lmap net $inputs { expr {[dict exists $driver_of $net] ? [dict get $driver_of $net] : "-"} }]
  puts $table [join [list $name $cell $kind $internal $switching $leakage $clock \
                       [expr {$wire * 1e15}] [expr {$load * 1e15}] $density [join $drivers " "]] \t]
}
close $table
puts "power_nets: [dict size $rows] cells, [dict size $clock_kind] on the clock network,\
  [dict size $clock_pins] register clock pins, table in $out"
