# ---------------------------------------------------------------------------
# extract_layout.tcl: parasitics of a routed layout for each corner
# ---------------------------------------------------------------------------

# kit rules of each timing corner
set lyssa_corner_rules {
  slow    max
  typical nom
  fast    min
}

# The parasitics file of a corner, named for its rules beside the given
# name: NAME.spef becomes NAME_max.spef for the slow corner.
proc corner_spef {spef corner} {
  global lyssa_corner_rules
  return "[file rootname $spef]_[dict get $lyssa_corner_rules $corner].spef"
}

# Extraction fills the one process corner it was given, not the timing
# corners, so each result goes through its file to its timing corner. A
# later extraction replaces the earlier one in the database.
proc extract_layout {spef {corners {slow fast}}} {
  global lyssa_corner_rules
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  define_process_corner -ext_model_index 0 X
  foreach corner $corners {
    set file [corner_spef $spef $corner]
    extract_parasitics -ext_model_file $rules.[dict get $lyssa_corner_rules $corner].calibre
    write_spef $file
    read_spef -corner $corner $file
    puts "extract_layout: corner $corner, [dict get $lyssa_corner_rules $corner] rules, $file"
  }
}
