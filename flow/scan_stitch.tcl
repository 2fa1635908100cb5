# ---------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by placement
# ---------------------------------------------------------------------------

set block  [ord::get_db_block]
set chains $::env(LYSSA_SCAN_CHAINS)

# ===========================================================================
# Clock of each flop
# ===========================================================================

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {clkp_\d+$} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)\w*_\d+$} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set groups {clk {} axil_clk {}}
set falling 0
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  set edge rise
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
    set edge fall
    incr falling
  }
  set port [clock_port $pin]
  if {![dict exists $groups $port]} {
    error "scan_stitch: [$inst getName] is clocked by '$port', neither clk nor axil_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend groups $port [list $inst $x $y $edge]
}

# ===========================================================================
# Order
# ===========================================================================

# Flops are taken in bands 20 um tall, west to east and back again, and
# the flops behind one clock gate one after another, where the gate's first
# flop falls in that order. Chains that passed from gate to gate at every
# few flops took about 1,200 hold buffers on their scan inputs, since the
# gated branches arrive apart by up to the margin of their balance.
proc snake {flops} {
  set band [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  set groups [dict create]
  set free 0
  foreach flop $ordered {
    set net [[[lindex $flop 0] findITerm [expr {[lindex $flop 3] eq "fall" ? "CLK_N" : "CLK"}]] getNet]
    set key [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[string match *dlclkp* [gate_of $net]]} {
      dict lappend groups $key $flop
    } else {
      dict lappend groups [list free [incr free]] $flop
    }
  }
  concat {*}[dict values $groups]
}

# Master of the cell that drives a net, or nothing
proc gate_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
  }
  return ""
}

# Falling-edge flops lead their chain, so that no bit is lost where a chain
# passes from one edge to the other.
proc by_edge {flops} {
  concat [lsearch -all -inline -index 3 $flops fall] [lsearch -all -inline -index 3 $flops rise]
}

# Core flops go to the first chains in vertical stripes of equal count, and
# the register domain gets the last chain to itself.
set core_flops [lsort -integer -index 1 [dict get $groups clk]]
set core_chains [expr {$chains - 1}]
set per_chain [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set orders {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stripe [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend orders [by_edge [snake $stripe]]
}
lappend orders [by_edge [snake [dict get $groups axil_clk]]]

# No chain may end on a synchronizer's first stage, whose output would then
# reach a port. Such a flop moves just ahead of the flop it feeds.
proc settle_tail {order} {
  set tail [lindex $order end]
  set last [lindex $tail 0]
  if {![string match *reset_sync*stage1* [$last getName]]} {
    return $order
  }
  set order [lrange $order 0 end-1]
  set place 0
  foreach iterm [[[$last findITerm Q] getNet] getITerms] {
    set found [lsearch -exact -index 0 $order [$iterm getInst]]
    if {$found >= 0} { set place $found }
  }
  linsert $order $place $tail
}

# ===========================================================================
# Stitching
# ===========================================================================

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [settle_tail [lindex $orders $chain]]
  if {[llength $order] == 0} {
    error "scan_stitch: chain $chain has no flops"
  }

  set previous [port_net scan_in\[$chain\]]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $previous
    }
  }

  # The scan output leaves its tie and takes the last flop's output.
  set bterm [$block findBTerm scan_out\[$chain\]]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match *conb* [[$tie getMaster] getName]]} {
          set busy 0
          foreach other [$tie getITerms] {
            if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} { set busy 1 }
          }
          if {!$busy} { odb::dbInst_destroy $tie }
        }
      }
      odb::dbNet_destroy $tied
    }
  }

  set clock [expr {$chain < $core_chains ? "clk" : "axil_clk"}]
  puts $report [format "chain %d  clock %-8s  flops %5d  first %s  last %s" $chain $clock [llength $order] \
    [[lindex [lindex $order 0] 0] getName] [[lindex [lindex $order end] 0] getName]]
}
close $report

puts "scan_stitch: $chains chains, [llength $core_flops] flops on clk, [llength [dict get $groups axil_clk]] on axil_clk, $falling on falling edges"
