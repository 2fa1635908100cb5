# ---------------------------------------------------------------------------
# handoff_check.tcl: hand-off timing views read back in a fresh session
# ---------------------------------------------------------------------------
#
# openroad -exit scripts/handoff_check.tcl, one part and corner a session,
# with LYSSA_HANDOFF (the views), LYSSA_CHECK (report folder), LYSSA_VIEWS,
# LYSSA_PART (flat or model) and LYSSA_CORNER in the environment. The flat
# part of a corner runs before its model part, and reads that corner's own
# SPEF.

source [file join [file dirname [info script]] load_layout.tcl]
source [file join [file dirname [info script]] extract_layout.tcl]

set top      lyssa_cabac
set in       $::env(LYSSA_HANDOFF)
set out      $::env(LYSSA_CHECK)
set part     $::env(LYSSA_PART)
set corner   $::env(LYSSA_CORNER)
set modes    {func shift}
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set work     $out/work
file mkdir $work $out/results

# Port slacks of model and netlist may differ by this much (ns). The model's
# tables are interpolated at the top's slews and loads, and its output arcs
# take the cell derate on their wire share too, which stays well below it.
set tolerance 0.050

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}

set results {}
proc result {item status figure} {
  lappend ::results [join [list $item $status $figure] \t]
}

proc finish {} {
  global out part corner results failures
  set channel [open $out/results/${part}_$corner.txt w]
  puts $channel [join $results \n]
  close $channel
  if {[llength $failures] > 0} {
    puts "handoff_check: $part $corner FAIL ([llength $failures])"
    exit 1
  }
  puts "handoff_check: $part $corner pass"
}

# A read that finds a name missing only warns, so its messages are kept.
proc quiet_read {label script} {
  utl::teeStringBegin
  set broken [catch {uplevel 1 $script} message]
  set log [utl::teeStringEnd]
  set problems {}
  foreach line [split $log \n] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend problems $line
    }
  }
  if {$broken} {
    lappend problems $message
  }
  foreach line [lrange $problems 0 9] {
    fail "$label: $line"
  }
  return [llength $problems]
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  lsort -unique $ports
}

proc worst_slack {args} {
  set worst -
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst setup and hold slack of every data port in each mode: paths from an
# input, paths to an output, "-" where no path is timed.
proc port_slacks {file} {
  global modes
  set channel [open $file w]
  set count 0
  foreach mode $modes {
    set_mode $mode
    set clocks [clock_ports]
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set direction [get_property $port direction]
      if {$name in $clocks || $direction ni {input output}} continue
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set setup [worst_slack $side $port -path_delay max -scenes $mode]
      set hold  [worst_slack $side $port -path_delay min -scenes $mode]
      puts $channel [list $mode $name $direction $setup $hold]
      incr count
    }
  }
  close $channel
  return $count
}

proc read_ports {file} {
  set slacks {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line mode name direction setup hold
    dict set slacks $mode $name [list $direction $setup $hold]
  }
  close $channel
  return $slacks
}

proc interface {port} {
  foreach prefix {syn_ m_axis_ s_axil_ scan_} {
    if {[string match $prefix* $port]} {
      return $prefix
    }
  }
  if {$port in {rst_n axil_rst_n}} {
    return resets
  }
  return other
}

# Early and late arrival of the clock's rising edge at a pin.
proc clock_arrival {scene clock pin} {
  utl::redirectStringBegin
  report_arrival -scene $scene -digits 6 $pin
  set text [utl::redirectStringEnd]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] ||
      ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no arrival of $clock at [get_full_name $pin] in $scene"
  }
  list $early $late
}

proc fmt {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  format %+.3f $value
}

# ===========================================================================
# Flat netlist
# ===========================================================================

if {$part eq "flat"} {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach macro $lyssa_macros {
    read_lef $::env(LYSSA_VIEWS)/$macro.lef
  }
  read_liberty $kit/[dict get $lyssa_corner_libs $corner]
  foreach macro $lyssa_macros {
    read_liberty $::env(LYSSA_VIEWS)/$macro.lib
  }
  read_verilog $in/$top.v
  link_design $top

  foreach mode $modes {
    quiet_read "SDC $mode" {read_sdc -mode $mode $in/${top}_$mode.sdc}
  }
  set spef [corner_spef $in/$top.spef $corner]
  set rules [dict get $lyssa_corner_rules $corner]
  read_spef -name parasitics $spef
  set libraries [lmap library [get_libs *] {get_name $library}]
  foreach mode $modes {
    define_scene $mode -mode $mode -liberty $libraries -spef parasitics
  }

  # parasitics
  # Unused outputs, such as tie cells, adder carries and SRAM data bits,
  # drive no net and are listed as unannotated, and so are the unread input
  # ports. Only a driver whose net has loads fails. A port's net is found by
  # the port's name, since the timer takes no port for -of_objects.
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "parasitics: no annotation report"
    set unannotated -
  }
  set loaded 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found } $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        fail "parasitics: no net of port $name"
        continue
      }
    } else {
      fail "parasitics: unannotated driver $name not found"
      continue
    }
    if {$net in {"" NULL}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0} {
      incr loaded
      if {$loaded <= 5} {
        fail "parasitics: net [get_full_name $net] has [llength $loads] loads and no parasitics"
      }
    }
  }
  if {$loaded > 5} {
    fail "parasitics: $loaded loaded nets have no parasitics"
  }
  puts "parasitics: [file tail $spef] for corner $corner, $unannotated drivers unannotated, $loaded of them with loads"

  # sign-off slack
  set before [llength $failures]
  set figures {}
  set slack_file [open $work/slack_$corner.txt w]
  foreach mode $modes {
    foreach delay {max min} {
      set worst -
      set end ""
      foreach path_end [find_timing_paths -path_delay $delay -scenes $mode -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "-" || $slack < $worst} {
          set worst $slack
          set end [get_full_name [get_property $path_end endpoint]]
        }
      }
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      puts [format "slack  %-6s %-6s %-4s %-6s %9s  %s" $mode $corner $rules $check [fmt $worst] $end]
      puts $slack_file [list $mode $rules $check [fmt $worst] $end]
      if {$worst eq "-"} {
        fail "$mode $corner $check: no path timed"
      } elseif {$worst < 0} {
        fail [format "%s %s %s: worst slack %.3f ns at %s" $mode $corner $check $worst $end]
      }
      lappend figures "$mode $check [fmt $worst]"
    }
  }
  close $slack_file
  foreach mode $modes {
    puts "=== worst setup path, mode $mode"
    report_checks -path_delay max -scenes $mode -format end -group_path_count 3
    puts "=== worst hold path, mode $mode"
    report_checks -path_delay min -scenes $mode -format end -group_path_count 3
  }
  result "slack $corner" [expr {[llength $failures] > $before ? "fail" : "pass"}] \
    "$rules SPEF: [join $figures {, }]"

  # reference latencies
  # The SDCs count port budgets from the clock at a register inside the
  # block. Its arrival is handed to the model part, which has no such
  # register.
  set channel [open $work/reference_$corner.txt w]
  foreach mode $modes {
    set source [open $in/${top}_$mode.sdc]
    set text [read $source]
    close $source
    set pairs [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
    set seen {}
    foreach {match clock pin} $pairs {
      if {[dict exists $seen $pin]} continue
      dict set seen $pin $clock
      lassign [clock_arrival $mode $clock [get_pins $pin]] early late
      puts $channel [list $mode $pin $clock $early $late]
      puts [format "reference  %-6s %-9s %.3f early, %.3f late  %s" $mode $clock $early $late $pin]
    }
  }
  close $channel

  set count [port_slacks $work/ports_flat_$corner.txt]
  puts "ports: $count port and mode slacks written"
  finish
}

# ===========================================================================
# Model in a one-instance top
# ===========================================================================

if {$part eq "model"} {
  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  read_lef $in/$top.lef
  read_liberty $kit/[dict get $lyssa_corner_libs $corner]
  read_liberty $in/${top}_$corner.lib
  read_liberty $in/${top}_shift_$corner.lib

  # top module
  # Every signal pin of the abstract becomes a top port of the same name.
  set master [[ord::get_db] findMaster $top]
  set buses {}
  set directions {}
  set signal_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    lappend signal_pins $name
    set base $name
    set bits {}
    regexp {^(.+)\[(\d+)\]$} $name -> base bits
    dict lappend buses $base {*}$bits
    dict set directions $base [string tolower [$mterm getIoType]]
  }
  set channel [open $work/${top}_top_$corner.v w]
  puts $channel "module ${top}_top ("
  puts $channel "  [join [dict keys $buses] ",\n  "]);"
  dict for {base bits} $buses {
    set range ""
    if {[llength $bits] > 0} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    puts $channel "  [dict get $directions $base] $range$base;"
  }
  puts $channel "  $top u_block ("
  puts $channel "    [join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] ",\n    "]);"
  puts $channel "endmodule"
  close $channel

  read_verilog $work/${top}_top_$corner.v
  link_design ${top}_top

  # model against abstract
  set cell [sta::find_liberty_cell $top]
  set model_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend model_pins [get_name [$members next]]
      }
      $members finish
    } else {
      lappend model_pins [get_name $port]
    }
  }
  $ports finish
  foreach name $signal_pins {
    if {$name ni $model_pins} {
      fail "pin $name of the LEF is not in the timing model"
    }
  }
  foreach name $model_pins {
    if {$name ni $signal_pins} {
      fail "pin $name of the timing model is not in the LEF"
    }
  }

  # floorplan
  # The instance sits on a multiple of every track pitch (78.2 um), so its
  # pins stay on the routing grid of the top.
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set margin 78.2
  initialize_floorplan -site unithd \
    -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
  place_inst -name u_block -location [list $margin $margin] -status FIRM
  source $platform/make_tracks.tcl

  # The router's pin access stops on top ports without shapes, so they are
  # placed first.
  place_pins -hor_layers met3 -ver_layers met2

  # placement
  set inst [$block findInst u_block]
  set box  [$inst getBBox]
  set want [list [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}] \
                 [expr {round(($margin + $width) * $dbu)}] [expr {round(($margin + $height) * $dbu)}]]
  set have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "u_block is not placed ([$inst getPlacementStatus])"
  }
  if {$have ne $want || [$inst getOrient] ne "R0"} {
    fail "u_block covers $have in [$inst getOrient], not $want in R0"
  }

  # pin access
  set_routing_layers -signal met1-met5
  pin_access
  set reachable 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set points 0
    set on_edge 0
    foreach mpin [$mterm getMPins] {
      foreach group [$mpin getPinAccess] {
        incr points [llength $group]
      }
      foreach shape [$mpin getGeometry] {
        set x0 [expr {[$shape xMin] + [$box xMin]}]
        set y0 [expr {[$shape yMin] + [$box yMin]}]
        set x1 [expr {[$shape xMax] + [$box xMin]}]
        set y1 [expr {[$shape yMax] + [$box yMin]}]
        if {$x0 == [$box xMin] || $y0 == [$box yMin] || $x1 == [$box xMax] || $y1 == [$box yMax]} {
          set on_edge 1
        }
      }
    }
    set net [$iterm getNet]
    set bterm [expr {$net eq "NULL" ? "NULL" : [$block findBTerm $name]}]
    if {$bterm eq "NULL" || [$bterm getNet] ne $net} {
      fail "pin $name is not tied to the top port $name"
    } elseif {$points == 0} {
      fail "pin $name has no access point"
    } elseif {!$on_edge} {
      fail "pin $name does not reach the block's edge"
    } else {
      incr reachable
    }
  }
  puts "top: u_block at ($margin, $margin) um, $reachable of [llength $signal_pins] signal pins reachable"
  set top_figure "placed, $reachable of [llength $signal_pins] pins reachable"

  # constraints
  # The resolved SDC applies to the top with three changes. The top is not
  # named lyssa_cabac. The SRAM derates name cells inside the model. A port
  # delay that counts from a reference register inside the block counts
  # from the clock edge instead, moved by that register's clock arrival from
  # the flat part: later on an input and earlier on an output, late for -max
  # and early for -min. The reset pins' bound ignores clock latency, so their
  # -max delays are not moved.
  set latency {}
  set channel [open $work/reference_$corner.txt]
  foreach line [split [string trim [read $channel]] \n] {
    lassign $line mode pin clock early late
    dict set latency $mode $pin [list $early $late]
  }
  close $channel

  set mapped 0
  set exceptions {}
  foreach mode $modes {
    set source [open $in/${top}_$mode.sdc]
    set text [string map [list "\\\n" " "] [read $source]]
    close $source
    set unlatched {}
    foreach line [split $text \n] {
      if {[regexp {^\s*set_max_delay\s.*-ignore_clock_latency} $line]} {
        foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
          lappend unlatched $port
        }
      }
    }
    dict set exceptions $mode $unlatched
    set lines {}
    foreach line [split $text \n] {
      if {[regexp {^\s*current_design\s} $line]} continue
      if {[regexp {get_lib_cells \{[^\}]*sky130_sram_} $line]} continue
      if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
              $line -> command delay before pin after]} {
        if {[regexp {get_pins|get_cells|get_nets} $line]} {
          fail "SDC $mode: no top object for: $line"
        }
        lappend lines $line
        continue
      }
      if {![dict exists $latency $mode $pin]} {
        fail "SDC $mode: no latency for reference $pin"
        continue
      }
      lassign [dict get $latency $mode $pin] early late
      set before [string trim $before]
      set after  [string trim $after]
      foreach {flag shift} [list -max $late -min $early] {
        if {[regexp {(?:^| )-(max|min)(?: |$)} $before -> given] && "-$given" ne $flag} continue
        set options [string trim [regsub "(?:^| )${flag}(?: |\$)" $before " "]]
        if {$command eq "set_output_delay"} {
          set shift [expr {-$shift}]
        }
        if {$flag eq "-max" && [regexp {get_ports \{([^\}]+)\}} $after -> port] && $port in $unlatched} {
          set shift 0.0
        }
        lappend lines [format "%s %.6f %s %s %s" $command [expr {$delay + $shift}] $options $flag $after]
      }
      incr mapped
    }
    set channel [open $work/${top}_top_${mode}_$corner.sdc w]
    puts $channel [join $lines \n]
    close $channel
    quiet_read "top SDC $mode" {read_sdc -mode $mode $work/${top}_top_${mode}_$corner.sdc}
  }
  puts "constraints: $mapped port delays moved from a reference register to the clock edge"

  # each mode with its own model
  set models [dict create func ${top}_$corner shift ${top}_shift_$corner]
  foreach mode $modes {
    set libraries {}
    foreach library [get_libs *] {
      set name [get_name $library]
      if {$name in [dict values $models] && $name ne [dict get $models $mode]} continue
      lappend libraries $name
    }
    define_scene $mode -mode $mode -liberty $libraries
  }

  # derates
  # The SDC's cell derates reach the model's clock-to-output arcs, which are
  # written without them, and not its setup and hold arcs, which hold the
  # derated paths inside. The top keeps them as read. The same ports with the
  # model's arcs left underated show what taking the model as derated costs.
  set count [port_slacks $work/ports_model_$corner.txt]
  foreach mode $modes {
    set_mode $mode
    set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$top]
    set_timing_derate -cell_delay -late  1.0 [get_lib_cells */$top]
  }
  port_slacks $work/ports_underated_$corner.txt

  # model against netlist
  set flat      [read_ports $work/ports_flat_$corner.txt]
  set derated   [read_ports $work/ports_model_$corner.txt]
  set underated [read_ports $work/ports_underated_$corner.txt]
  set largest {}
  set worst {}
  set mismatched 0
  set compared 0
  set exempt 0
  set outside {}
  set plain_largest ""
  foreach mode $modes {
    if {![dict exists $flat $mode] || ![dict exists $derated $mode]} {
      fail "ports $mode: no slacks of mode $mode"
      continue
    }
    set names [lsort -unique [concat [dict keys [dict get $flat $mode]] [dict keys [dict get $derated $mode]]]]
    foreach name $names {
      set group [interface $name]
      foreach {index check} {1 setup 2 hold} {
        set flat_slack  [expr {[dict exists $flat $mode $name] ? [lindex [dict get $flat $mode $name] $index] : "absent"}]
        set model_slack [expr {[dict exists $derated $mode $name] ? [lindex [dict get $derated $mode $name] $index] : "absent"}]
        set plain_slack [expr {[dict exists $underated $mode $name] ? [lindex [dict get $underated $mode $name] $index] : "absent"}]
        foreach {side slack} [list flat $flat_slack model $model_slack] {
          if {[string is double -strict $slack] && (![dict exists $worst $side $check] || $slack < [lindex [dict get $worst $side $check] 0])} {
            dict set worst $side $check [list $slack $mode $name]
          }
        }
        if {$flat_slack eq "-" && $model_slack eq "-"} continue

        # A maximum delay that ignores clock latency, such as the reset pins'
        # bound to their synchronizers, cannot be held by a timing model, whose
        # arc counts from the clock. Those setup slacks are listed, not compared.
        if {$check eq "setup" && $name in [dict get $exceptions $mode]} {
          puts [format "not compared: %s %s %s %s, a maximum delay that ignores clock latency (netlist %s, model %s)" \
                  $corner $mode $check $name [fmt $flat_slack] [fmt $model_slack]]
          incr exempt
          continue
        }
        if {![string is double -strict $flat_slack] || ![string is double -strict $model_slack]} {
          incr mismatched
          fail "ports $corner $mode $check $name: netlist [fmt $flat_slack], model [fmt $model_slack]"
          lappend outside [list Inf $mode $check $name]
          set key [list $group $mode $check]
          dict set largest $key [list Inf $name]
          continue
        }
        incr compared
        set difference [expr {$model_slack - $flat_slack}]
        set key [list $group $mode $check]
        if {![dict exists $largest $key] || abs($difference) > abs([lindex [dict get $largest $key] 0])} {
          dict set largest $key [list $difference $name]
        }
        if {abs($difference) <= $tolerance && [string is double -strict $plain_slack]} {
          set plain [expr {$plain_slack - $flat_slack}]
          if {$plain_largest eq "" || abs($plain) > abs([lindex $plain_largest 0])} {
            set plain_largest [list $plain $name $mode $check]
          }
        }
        if {abs($difference) > $tolerance} {
          fail [format "ports %s %s %s %s: model %.3f, netlist %.3f, %+.0f ps" \
                  $corner $mode $check $name $model_slack $flat_slack [expr {1000 * $difference}]]
          lappend outside [list [expr {abs($difference)}] $mode $check $name]
        }
      }
    }
  }

  # the model's side of the three worst ports
  foreach entry [lrange [lsort -real -decreasing -index 0 $outside] 0 2] {
    lassign $entry - mode check name
    set side [expr {[get_property [get_ports $name] direction] eq "input" ? "-from" : "-to"}]
    puts "=== model path, $mode $check, $name"
    report_checks $side [get_ports $name] -scenes $mode -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
      -format full_clock_expanded
  }

  puts [format "\n%-8s %-6s %-6s %-6s %9s  %s" interface corner mode check "ps" "port"]
  set overall 0.0
  set overall_at ""
  foreach group {syn_ m_axis_ s_axil_ scan_ resets other} {
    foreach mode $modes {
      foreach check {setup hold} {
        set key [list $group $mode $check]
        if {![dict exists $largest $key]} continue
        lassign [dict get $largest $key] difference name
        set shown none
        if {$difference != Inf} {
          set shown [format %+.0f [expr {1000 * $difference}]]
        }
        puts [format "%-8s %-6s %-6s %-6s %9s  %s" $group $corner $mode $check $shown $name]
        if {abs($difference) > abs($overall)} {
          set overall $difference
          set overall_at "$name $mode $check"
        }
      }
    }
  }
  foreach side {flat model} {
    foreach check {setup hold} {
      if {[dict exists $worst $side $check]} {
        lassign [dict get $worst $side $check] slack mode name
        puts [format "worst port %-5s %-6s %-5s %+.3f ns  %s, mode %s" $check $corner $side $slack $name $mode]
      } else {
        fail "ports $corner: no $check slack on the $side side"
      }
    }
  }
  if {$plain_largest ne ""} {
    lassign $plain_largest plain name mode check
    puts [format "model arcs underated: largest difference %+.0f ps on the ports within tolerance (%s, %s %s)" \
            [expr {1000 * $plain}] $name $mode $check]
  }
  puts "ports: $compared slacks compared, $mismatched timed on one side only, tolerance [expr {round(1000 * $tolerance)}] ps"

  if {$overall == Inf} {
    set figure "no model path at $overall_at, $compared compared"
  } else {
    set figure [format "largest difference %+.0f ps (%s), %d compared" [expr {1000 * $overall}] $overall_at $compared]
  }
  if {$mismatched} {
    append figure ", $mismatched on one side only"
  }
  append figure ", $exempt reset bounds not compared"
  if {[dict exists $worst model setup] && [dict exists $worst model hold]} {
    append figure [format ", worst port setup %+.3f, hold %+.3f ns" \
                     [lindex [dict get $worst model setup] 0] [lindex [dict get $worst model hold] 0]]
  }
  set top_failed [llength [lsearch -all -regexp $failures {^(pin |u_block)}]]
  result "top $corner" [expr {$top_failed ? "fail" : "pass"}] $top_figure
  set port_failed [expr {[llength $failures] - $top_failed}]
  result "ports $corner" [expr {$port_failed ? "fail" : "pass"}] $figure
  finish
}

if {$part ni {flat model}} {
  error "handoff_check: unknown part '$part'"
}
