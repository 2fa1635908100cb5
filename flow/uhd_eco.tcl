# ---------------------------------------------------------------------------
# uhd_eco.tcl: UHD logic added to the routed release 1.3 layout
# ---------------------------------------------------------------------------

set stage $::env(LYSSA_UHD_STAGE)
set out   $::env(LYSSA_UHD_OUT)
set kit   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

read_db $::env(LYSSA_UHD_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

# as in the flow's routing stage
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
set_global_routing_layer_adjustment met1-met3 0.05

# The database keeps bus bits of names escaped, as the start's own nets and
# cells are, so that the netlist writer keeps each name whole.
proc odb_name {name} {
  if {[string first "\\\[" $name] >= 0} { return $name }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "uhd_eco: no instance $name" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "uhd_eco: no net $name" }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# DEF row orientations as the database names them
set orients {N R0 FS MX S R180 FN MY}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# Nets that gain or lose a pin, whose wires are routed again
set touched {}

proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc rewire {iterm net} {
  touch [$iterm getNet]
  touch $net
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# The clock leaves are chosen on the tree's own delays, as the clock report
# reads them; sizing keeps the SDC's OCV and aging derates.
proc load_timing {{derates 0}} {
  global kit rules
  read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
  foreach lib [glob $::env(LYSSA_VIEWS)/*.lib] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(LYSSA_UHD_SDC)
  set_propagated_clock [all_clocks]
  if {!$derates} { unset_timing_derate }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules -for_timing
}

proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return $late
  }
  error "uhd_eco: no rising $clock edge at [get_full_name $pin]"
}

# the flops that the ECO adds, from the patch's list
set new_flops {}
if {[info exists ::env(LYSSA_UHD_FLOPS)]} {
  foreach line [read_lines $::env(LYSSA_UHD_FLOPS)] {
    if {[llength $line] == 2} { lappend new_flops [odb_name [lindex $line 0]] }
  }
}

proc write_touched {path} {
  global touched
  set channel [open $path w]
  puts $channel [join [lsort [dict keys $touched]] \n]
  close $channel
}

if {$stage eq "layout"} {

  # =========================================================================
  # Netlist changes
  # =========================================================================

  global_route -start_incremental

  set added {}
  set removed 0
  foreach line [read_lines $::env(LYSSA_UHD_CHANGES)] {
    set fields [split [string trim $line]]
    if {[llength $fields] == 0} continue
    switch [lindex $fields 0] {
      net {
        odb::dbNet_create $block [odb_name [lindex $fields 1]]
      }
      cell {
        set master [$db findMaster sky130_fd_sc_hd__[lindex $fields 2]]
        if {$master eq "NULL"} { error "uhd_eco: no master [lindex $fields 2]" }
        odb::dbInst_create $block $master [odb_name [lindex $fields 1]]
        dict set added [odb_name [lindex $fields 1]] 1
      }
      connect {
        lassign $fields - name pin net_name
        set iterm [[find_inst $name] findITerm $pin]
        if {$iterm eq "NULL"} { error "uhd_eco: no pin $name/$pin" }
        rewire $iterm [find_net $net_name]
      }
      move {
        lassign $fields - old_name new_name
        set old [find_net $old_name]
        set new [find_net $new_name]
        set moved 0
        foreach iterm [$old getITerms] {
          if {[$iterm isOutputSignal] || [dict exists $added [[$iterm getInst] getName]]} continue
          rewire $iterm $new
          incr moved
        }
        puts "uhd_eco: $moved loads of $old_name moved to $new_name"
      }
      remove {
        set inst [find_inst [lindex $fields 1]]
        foreach iterm [$inst getITerms] {
          touch [$iterm getNet]
        }
        odb::dbInst_destroy $inst
        incr removed
      }
      default {
        error "uhd_eco: unknown change $line"
      }
    }
  }
  puts "uhd_eco: [dict size $added] cells added, $removed removed"

  # =========================================================================
  # Placement on decap
  # =========================================================================

  set decap_removed 0
  foreach line [read_lines $::env(LYSSA_UHD_PLACEMENT)] {
    set fields [split [string trim $line]]
    if {[llength $fields] == 0} continue
    switch [lindex $fields 0] {
      remove {
        odb::dbInst_destroy [find_inst [lindex $fields 1]]
        incr decap_removed
      }
      place {
        lassign $fields - name x y orient
        set inst [find_inst $name]
        $inst setOrient [dict get $orients $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      fill {
        lassign $fields - name master_name x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        $inst setOrient [dict get $orients $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
  }
  puts "uhd_eco: $decap_removed decap and fill cells removed under the new cells"
  global_connect

  # Nets left with no pin (the removed cells' outputs) go.
  set dropped 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset touched $name
      incr dropped
    }
  }
  puts "uhd_eco: $dropped nets without pins removed"

  # =========================================================================
  # Clock leaves
  # =========================================================================

  # A new flop takes a leaf of its sibling's branch: the leaf whose sinks
  # arrive nearest to the sibling's own arrival, so that the paths between
  # the new flop and the sibling's neighbours keep their clock skew. Ties go
  # to the nearer leaf driver.
  load_timing
  set report [open $out/clock_leaves.rpt w]
  puts $report [format "%-44s %-32s %-32s %8s %8s %8s" flop sibling_leaf leaf "sib ns" "leaf ns" "um"]
  foreach line [read_lines $::env(LYSSA_UHD_FLOPS)] {
    lassign [split [string trim $line]] flop_name sibling_name
    if {$flop_name eq ""} continue
    set flop    [find_inst $flop_name]
    set sibling [find_inst $sibling_name]
    set sibling_leaf [[$sibling findITerm CLK] getNet]
    set clock_name [expr {[string match *axil* [$sibling_leaf getName]] ? "axil_clk" : "clk"}]
    set sibling_time [rise_arrival [get_pins $sibling_name/CLK] $clock_name]
    set branch ""
    foreach iterm [$sibling_leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
        set branch [[$leaf_driver findITerm A] getNet]
      }
    }
    if {$branch eq "" || $branch eq "NULL"} { error "uhd_eco: leaf [$sibling_leaf getName] has no repeater" }
    set inverting [regexp {__(clk)?inv_} [[$leaf_driver getMaster] getName]]
    lassign [centre $flop] fx fy
    set best ""
    foreach iterm [$branch getITerms] {
      if {[$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {![regexp {__(clkbuf|clkinv|inv|buf)_} $master] || [regexp {__(clk)?inv_} $master] != $inverting} continue
      set leaf "NULL"
      foreach output [$driver getITerms] {
        if {[$output isOutputSignal]} { set leaf [$output getNet] }
      }
      if {$leaf eq "NULL"} continue
      set sink ""
      foreach load [$leaf getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
          set sink $load
          break
        }
      }
      if {$sink eq ""} continue
      set time [rise_arrival [get_pins [[$sink getInst] getName]/CLK] $clock_name]
      lassign [centre $driver] cx cy
      set distance [expr {(abs($cx - $fx) + abs($cy - $fy)) / 1000.0}]
      set cost [expr {abs($time - $sibling_time) * 1000.0 + $distance / 100.0}]
      if {$best eq "" || $cost < $best_cost} {
        set best $leaf
        set best_cost $cost
        set best_time $time
        set best_distance $distance
      }
    }
    rewire [$flop findITerm CLK] $best
    puts $report [format "%-44s %-32s %-32s %8.3f %8.3f %8.1f" $flop_name [$sibling_leaf getName] [$best getName] \
      $sibling_time $best_time $best_distance]
  }
  close $report
  puts [read [open $out/clock_leaves.rpt]]

  # =========================================================================
  # Scan chains
  # =========================================================================

  # Chains are traced from their scan_in ports through flops and the
  # buffers between them. A new flop joins the shortest chain of its clock,
  # after the chain's flop nearest to it whose link to its successor has no
  # buffer, so that the new links stay short.
  proc scan_successor {net} {
    set frontier [list $net]
    set seen {}
    while {[llength $frontier] > 0} {
      set following {}
      foreach item $frontier {
        foreach iterm [$item getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SCD"} { return [list $inst [expr {$item eq $net}]] }
          if {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
              dict set seen [$output getName] 1
              lappend following $output
            }
          }
        }
      }
      set frontier $following
    }
    return {}
  }

  proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    foreach bterm [$block getBTerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} continue
      set flops {}
      set net [$bterm getNet]
      while {1} {
        set next [scan_successor $net]
        if {$next eq {}} break
        lassign $next inst direct
        lappend flops [list $inst $direct]
        set net [[$inst findITerm Q] getNet]
      }
      dict set chains $number $flops
    }
    return $chains
  }

  set chains [trace_chains]
  dict for {number flops} $chains {
    if {[llength $flops] == 0} { error "uhd_eco: chain $number traces to no flop" }
  }
  # Each chain of a clock may grow to a common limit, the least that lets
  # every new flop of that clock join with a link of at most 150 um to its
  # predecessor, so that lengths stay balanced and no link needs long hold
  # buffering. Within the limit, pairs of new flop and insertion point are
  # taken shortest link first.
  proc chain_clock {flops} {
    set net [[[lindex $flops 0 0] findITerm CLK] getNet]
    return [expr {[string match *axil* [$net getName]] ? "axil_clk" : "clk"}]
  }
  set link_limit 150000
  set new_flops {}
  foreach line [read_lines $::env(LYSSA_UHD_FLOPS)] {
    lassign [split [string trim $line]] flop_name sibling_name
    if {$flop_name eq ""} continue
    set flop [find_inst $flop_name]
    set clock [expr {[string match *axil* [[[$flop findITerm CLK] getNet] getName]] ? "axil_clk" : "clk"}]
    dict lappend new_flops $clock $flop
  }
  set choice {}
  dict for {clock flops_of_clock} $new_flops {
    set lengths {}
    dict for {number flops} $chains {
      if {[chain_clock $flops] eq $clock} { dict set lengths $number [llength $flops] }
    }
    set pairs {}
    foreach flop $flops_of_clock {
      lassign [centre $flop] fx fy
      dict for {number length} $lengths {
        set flops [dict get $chains $number]
        for {set index 0} {$index < [llength $flops] - 1} {incr index} {
          lassign [lindex $flops [expr {$index + 1}]] next direct
          if {!$direct} continue
          lassign [centre [lindex $flops $index 0]] cx cy
          set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
          if {$distance <= $link_limit} {
            lappend pairs [list $distance $flop $number [lindex $flops $index 0] $next]
          }
        }
      }
    }
    set pairs [lsort -integer -index 0 $pairs]
    for {set limit [tcl::mathfunc::max {*}[dict values $lengths]]} {1} {incr limit} {
      set room {}
      dict for {number length} $lengths { dict set room $number [expr {max(0, $limit - $length)}] }
      set taken {}
      set used_links {}
      foreach pair $pairs {
        lassign $pair distance flop number previous next
        if {[dict exists $taken $flop] || [dict get $room $number] == 0 || [dict exists $used_links $previous]} continue
        dict set taken $flop $pair
        dict set used_links $previous 1
        dict incr room $number -1
      }
      if {[dict size $taken] == [llength $flops_of_clock]} break
      if {$limit > [tcl::mathfunc::max {*}[dict values $lengths]] + [llength $flops_of_clock]} {
        error "uhd_eco: no chain of $clock passes within [expr {$link_limit / 1000}] um of every new flop"
      }
    }
    dict for {flop pair} $taken { dict set choice $flop $pair }
    puts "uhd_eco: $clock chains may grow to $limit flops"
  }
  set report [open $out/scan_insert.rpt w]
  dict for {flop pair} $choice {
    lassign $pair distance - number previous next
    rewire [$flop findITerm SCD] [[$previous findITerm Q] getNet]
    rewire [$flop findITerm SCE] [[$previous findITerm SCE] getNet]
    rewire [$next findITerm SCD] [[$flop findITerm Q] getNet]
    set flops [dict get $chains $number]
    for {set item 0} {$item < [llength $flops]} {incr item} {
      if {[lindex $flops $item 0] eq $previous} { set index $item }
    }
    dict set chains $number [linsert $flops [expr {$index + 1}] [list $flop 1]]
    puts $report [format "%-44s chain %d after %-44s %.1f um" [$flop getName] $number \
      [$previous getName] [expr {$distance / 1000.0}]]
  }
  close $report
  puts [read [open $out/scan_insert.rpt]]

  # chain lengths for the scan shift
  set channel [open $out/scan_chains.rpt w]
  dict for {number flops} $chains {
    puts $channel [format "chain %d  clock %-8s  flops %5d  first %s  last %s" $number [chain_clock $flops] \
      [llength $flops] [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
  }
  close $channel

  # =========================================================================
  # Routing
  # =========================================================================

  # Nets whose wires run over a new cell are routed again with the rest.
  foreach line [read_lines $::env(LYSSA_UHD_PLACEMENT)] {
    if {[lindex $line 0] eq "reroute"} { touch [$block findNet [lindex $line 1]] }
  }
  check_placement -verbose
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset touched $name
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/uhd_drc.rpt -verbose 1
  write_touched $out/touched_nets.txt
  puts "uhd_eco: [dict size $touched] nets routed again"

  set violations [check_antennas -report_file $out/antennas.rpt]
  puts "uhd_eco: antenna violations $violations"
  write_db $out/uhd_layout.odb
  if {[file exists $out/uhd_drc.rpt] && [file size $out/uhd_drc.rpt] > 0} {
    error "uhd_eco: routing violations, see $out/uhd_drc.rpt"
  }
  if {$violations != 0} {
    error "uhd_eco: $violations nets break antenna rules, see $out/antennas.rpt"
  }
}

if {$stage eq "size"} {

  # =========================================================================
  # Sizing round
  # =========================================================================

  # Each added cell is read at the slow corner with the routed wires. A cell
  # whose output slew passes 0.75 ns (the limit is 1.0 ns), which also keeps
  # its load within the master's table, or that sits on a path with less
  # than 0.1 ns of setup slack at 12.0 ns, takes the next stronger master of its
  # function, and the next round places and routes it again. A cell over the
  # slew limit or under zero slack with no stronger master stops the rounds.
  load_timing 1
  set channel [open $::env(LYSSA_UHD_SIZES) r]
  set sizes {}
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { dict set sizes [lindex $line 0] [lindex $line 1] }
  }
  close $channel
  set changed 0
  set stuck 0
  set report [open $out/sizing.rpt w]
  puts $report [format "%-28s %-12s %8s %8s %8s  %s" cell master "slew ns" "load fF" "slack ns" change]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match uhd_* $name] && [lsearch -exact $new_flops $name] < 0} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(.+)_(\d+)$} $master -> function drive]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      set load [expr {[get_property [get_nets -of_objects $pin] capacitance] * 1000.0}]
      set slack [get_property $pin slack_max]
      set change ""
      if {$slew > 0.75 || $slack < 0.1} {
        foreach stronger {1 2 4 8 12 16} {
          if {$stronger <= $drive} continue
          if {[$db findMaster sky130_fd_sc_hd__${function}_$stronger] ne "NULL"} {
            set change ${function}_$stronger
            break
          }
        }
        if {$change ne ""} {
          dict set sizes $name $change
          incr changed
        } elseif {$slew > 1.0 || $slack < 0.0} {
          set change "none stronger, over the limit"
          incr stuck
          report_checks -path_delay max -through $pin -digits 3 > $out/path_$stuck.rpt
        } else {
          set change "none stronger"
        }
      }
      puts $report [format "%-28s %-12s %8.3f %8.1f %8.3f  %s" $name [string map {sky130_fd_sc_hd__ ""} $master] \
        $slew $load $slack $change]
    }
  }
  close $report
  set channel [open $out/sizes.txt w]
  dict for {name master} $sizes { puts $channel "$name $master" }
  close $channel
  puts "uhd_eco: $changed cells take a stronger master"
  if {$stuck > 0} {
    error "uhd_eco: $stuck cells stay over the slew limit or under zero slack with no stronger master, see $out/sizing.rpt"
  }
}
