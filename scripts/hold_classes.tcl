# ---------------------------------------------------------------------------
# hold_classes.tcl: worst min path through each hold-repair cell
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] load_layout.tcl]

set results  $::env(LYSSA_RESULTS)
set views    $::env(LYSSA_VIEWS)
set out      $::env(LYSSA_OUT)
set kit      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform $::env(FLOW_HOME)/platforms/sky130hd
set fast_lib [dict get $lyssa_corner_libs fast]
set slow_lib [dict get $lyssa_corner_libs slow]

# tap drivers of the trunk
set tap_pattern {^(clk_tap_(\d+|gated_\d+|bank_\d+)|axil_tap)$}

# one-line reason and exit
proc fail {reason} {
  puts "hold_classes: $reason"
  exit 1
}

# Instance names in odb escape their brackets.
proc plain {name} {
  return [string map {\\ ""} $name]
}

# hold* instances by name
proc hold_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      dict set cells [$inst getName] $inst
    }
  }
  return [lmap name [lsort [dict keys $cells]] { dict get $cells $name }]
}

# files the step reads
set inputs [list $results/4_1_cts.odb $results/6_final.odb $results/4_cts.sdc $kit/$fast_lib]
foreach macro $lyssa_macros {
  lappend inputs $views/$macro.lib
}
foreach input $inputs {
  if {![file readable $input]} { fail "$input is missing" }
}
file mkdir $out

# ===========================================================================
# Hold cells of the clock tree stage
# ===========================================================================

# Hold cells already in 4_1_cts come from the repair after clock tree
# synthesis. The session is then cleared for the routed database.
read_db $results/4_1_cts.odb
set cts_stage {}
foreach inst [hold_cells] {
  dict set cts_stage [$inst getName] 1
}
ord::clear

# ===========================================================================
# Routed layout at the fast corner
# ===========================================================================

# fast libraries and database
read_liberty $kit/$fast_lib
foreach macro $lyssa_macros {
  read_liberty $views/$macro.lib
}
read_db $results/6_final.odb
source $platform/setRC.tcl
set ::clock_tree_built 1

# The flow's resolved SDC names the slow library in its driving cells, and
# only the fast library is loaded here.
set source [open $results/4_cts.sdc]
set text   [read $source]
close $source
set sdc [open $out/4_cts_fast.sdc w]
puts -nonewline $sdc [string map [list [file rootname $slow_lib] [file rootname $fast_lib]] $text]
close $sdc
read_sdc $out/4_cts_fast.sdc
set_propagated_clock [all_clocks]

# parasitics from placement
estimate_parasitics -placement

# ===========================================================================
# Worst min path through each hold cell
# ===========================================================================

set holds [hold_cells]
if {[llength $holds] == 0} { fail "$results/6_final.odb holds no hold* cells" }

set list  [open $out/holds.tsv w]
set paths [open $out/paths.txt w]
puts $list "cell\tmaster\tstage"
foreach inst $holds {
  # name, cell and stage
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set stage  [expr {[dict exists $cts_stage $name] ? "cts" : "grt"}]
  puts $list "$name\t$master\t$stage"

  # worst path through the output
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} { fail "$name has no output pin" }
  set pin [get_pins $name/[[$output getMTerm] getName]]
  with_output_to_variable report {
    report_checks -path_delay min -through $pin -format full_clock_expanded -digits 4 -fields {input_pin}
  }
  puts $paths "=== $name $master"
  puts $paths $report
}
close $list
close $paths

# ===========================================================================
# Worst min path of every endpoint
# ===========================================================================

set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint]
set table [open $out/endpoints.tsv w]
puts $table "start\tend\tslack"
foreach path_end $ends {
  set start [get_full_name [get_property $path_end startpoint]]
  set end   [get_full_name [get_property $path_end endpoint]]
  puts $table "$start\t$end\t[format %.4f [get_property $path_end slack]]"
}
close $table

# ===========================================================================
# Tap, clock gate and leaf of every register clock pin
# ===========================================================================

# Up the clock nets from a clock pin to its tap: the first driver is the
# leaf, and a clock gate is passed through its CLK pin.
proc clock_source {iterm} {
  global tap_pattern
  set tap  ""
  set gate ""
  set leaf ""
  set net  [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 60} {incr depth} {
    # driver of the net
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
        break
      }
    }
    if {$driver eq ""} break

    set inst [$driver getInst]
    set name [plain [$inst getName]]
    if {$leaf eq ""} { set leaf $name }
    if {[regexp $tap_pattern $name]} {
      set tap $name
      break
    }
    # input to follow
    set input ""
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      if {$gate eq ""} { set gate $name }
      set input [$inst findITerm CLK]
    } else {
      foreach inst_iterm [$inst getITerms] {
        if {[$inst_iterm isInputSignal] && [$inst_iterm getNet] ne "NULL" &&
            [[$inst_iterm getNet] getSigType] ni {POWER GROUND}} {
          set input $inst_iterm
          break
        }
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return [list $tap $gate $leaf]
}

# clock, early and late rise
proc rise_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {[regexp {\((\S+) \^\) r (\S+):(\S+) f} $text -> clock early late]} {
    return [list $clock $early $late]
  }
  return {- - -}
}

# derated arrivals
set block [ord::get_db_block]
set pins  [all_registers -clock_pins]
set rows  {}
foreach pin $pins {
  set inst  [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set names [list [get_full_name $pin] [[$inst getMaster] getName]]
  lappend rows [concat $names [clock_source $iterm] [rise_arrival $pin]]
}

# arrivals without derates
unset_timing_derate
set table [open $out/clock_pins.tsv w]
puts $table [join {pin master tap gate leaf clock early late early_underated late_underated} \t]
foreach row $rows pin $pins {
  lassign [rise_arrival $pin] clock early late
  puts $table [join [concat $row [list $early $late]] \t]
}
close $table

# ===========================================================================
# Counts
# ===========================================================================

set counts [open $out/counts.txt w]
puts $counts "results      $results"
puts $counts "hold_cells   [llength $holds]"
puts $counts "cts_stage    [dict size $cts_stage]"
puts $counts "endpoints    [llength $ends]"
puts $counts "clock_pins   [llength $pins]"
close $counts
puts "[llength $holds] hold cells, [llength $pins] clock pins, [llength $ends] endpoints"
