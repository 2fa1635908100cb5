# ---------------------------------------------------------------------------
# cell_dump.tcl: instances and repeater connections of a layout database
# ---------------------------------------------------------------------------

read_db $::env(LYSSA_ODB)
set block [ord::get_db_block]
set out [open $::env(LYSSA_DUMP) w]

# every instance with its cell
foreach inst [$block getInsts] {
  puts $out "I [$inst getName] [[$inst getMaster] getName]"
}

# each repeater's input and output net, and each net's driver
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(buf|inv|clkbuf|clkinv|dlygate|clkdlybuf|dlymetal)} $master]} continue
  set input  -
  set output -
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set output [$net getName]
    } else {
      set input [$net getName]
    }
  }
  puts $out "R [$inst getName] $input $output"
}
foreach net [$block getNets] {
  set driver -
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]:[[[$iterm getInst] getMaster] getName]" }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set driver "port:[$bterm getName]" }
  }
  puts $out "N [$net getName] $driver"
}
close $out
